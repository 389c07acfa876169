// Run keep_seq: format changes with KEEP_SEQ at a sequence-number stop, read into the bench module

  // Egress packets as they leave

  class egress_packet;
    bit [8:0]  sa;
    bit        dir;
    bit [2:0]  format;
    bit [63:0] seq;
    bit        error;
    int        first;
    bytes_t    data;
  endclass

  egress_packet egress_packets[$];
  egress_packet egress_open;

  always @(`CORE_RISE)
    if (rst_core_n && core_ready && egr_tvalid === 1'b1 && egr_tready) begin
      int size;
      if (egress_open == null) begin
        egress_open = new();
        egress_open.sa = egr_tuser_sa;
        egress_open.dir = egr_tuser_dir;
        egress_open.format = egr_tuser_format;
        egress_open.seq = egr_tuser_seq;
        egress_open.first = -1;
      end
      size = egress_open.data.size();
      egress_open.data = new[size + BEAT](egress_open.data);
      for (int i = 0; i < BEAT; i++) begin
        egress_open.data[size + i] = egr_tdata[8*i +: 8];
        if (egress_open.first < 0 && egr_tkeep[i]) egress_open.first = size + i;
      end
      if (egr_tlast === 1'b1) begin
        egress_open.error = egr_tuser_error;
        egress_packets.push_back(egress_open);
        egress_open = null;
      end
    end

  function automatic string grouped(bit [63:0] value, int bytes);
    string digits = "";
    for (int i = 2 * bytes - 1; i >= 0; i--) begin
      digits = {digits, $sformatf("%h", value[4*i +: 4])};
      if (i % 4 == 0 && i > 0) digits = {digits, "_"};
    end
    return {"0x", digits.toupper()};
  endfunction

  // The header is found from the packet's own bytes: the first kept byte is position P, and the
  // layers parsed from there give ins. Only the model's parser is borrowed.
  function automatic bit [63:0] header_number(egress_packet packet);
    bytes_t frame = new[packet.data.size() - packet.first];
    layers_t layers;
    bit [63:0] number = 0;
    int at;
    foreach (frame[i]) frame[i] = packet.data[packet.first + i];
    layers = parse(frame);
    if (!layers.ok) begin
      fail($sformatf("SA %0d: no layers found in an egress packet from position %0d", packet.sa, packet.first));
      return '1;
    end
    at = packet.first + layers.ins;
    if (packet.data[at] != {5'd0, packet.format} || packet.data[at + 1] != {7'd0, packet.sa[8]}
        || packet.data[at + 2] != packet.sa[7:0])
      fail($sformatf("SA %0d: header at position %0d begins %h %h %h, expected format %0d and the SA",
                     packet.sa, at, packet.data[at], packet.data[at + 1], packet.data[at + 2], packet.format));
    for (int i = 0; i < (packet.format == 1 ? 4 : 8); i++) number = {number[55:0], packet.data[at + 4 + i]};
    return number;
  endfunction

  // Source of each transmit entry of the SA under test

  int probe_sa = -1;
  int entry_reads[3];

  always @(`CORE_RISE)
    if (rst_core_n && dut.u_back_end.u_setup.stage_e && !dut.u_back_end.u_setup.desc_e.dir
        && dut.u_back_end.u_setup.desc_e.sa == probe_sa) begin
      if (dut.u_back_end.u_setup.peek_take) entry_reads[0]++;
      else if (dut.u_back_end.u_sa_table.forward_valid
               && dut.u_back_end.u_sa_table.forward_index == dut.u_back_end.u_sa_table.read_index_2)
        entry_reads[1]++;
      else entry_reads[2]++;
    end

  // Transmit packets against the expected headers

  localparam int EMPTY_BLOCK = 0, BACK_TO_BACK = 1, INTERLEAVED = 2;
  localparam string MODE_NAME[3] = '{"each into an empty block", "back to back",
                                     "back to back, each followed by one on SA 256"};

  int keep_seq_sent = 0;
  int keep_seq_stops = 0;
  int keep_seq_repeats = 0;
  int header_seen[string];

  // The first numbered packets must carry first, first + 1 and so on, and the rest must be stopped
  task automatic send_and_check(int sa, int mode, int count, bit [63:0] first, int numbered);
    egress_packet mine[$];
    int ids[$];
    for (int i = 0; i < count; i++) begin
      src_item item = smallest_packet(0, sa);
      ids.push_back(item.id);
      queue_packet(item);
      if (mode == INTERLEAVED) queue_packet(smallest_packet(0, traffic_sa[4]));
      if (mode == EMPTY_BLOCK) begin
        drain();
        wait_core(20);
      end
    end
    drain();
    mine = egress_packets.find(packet) with (packet.sa == sa && !packet.dir);
    egress_packets.delete();
    if (mine.size() != count) fail($sformatf("SA %0d: %0d packets left, expected %0d", sa, mine.size(), count));

    foreach (mine[i]) begin
      egress_packet packet = mine[i];
      bit [63:0] want = first + i;
      int bytes = packet.format == 1 ? 4 : 8;
      int id = ids[i];
      string label = $sformatf("keep seq: SA %0d packet %0d:", sa, id);

      if (packet.format == 0) begin
        $display("%s stopped, left as it came with the error flag", label);
        if (i < numbered)
          fail($sformatf("SA %0d packet %0d stopped, expected header %s", sa, id, grouped(want, 8)));
        else if (!packet.error || packet.seq !== 0 || packet.first != 0)
          fail($sformatf("SA %0d packet %0d bypassed with error %b, seq %h and %0d null bytes", sa, id,
                         packet.error, packet.seq, packet.first));
      end else begin
        bit [63:0] number = header_number(packet);
        string key = $sformatf("%0d %0d %h", sa, bytes, number);
        string again = "";
        if (header_seen.exists(key)) begin
          again = $sformatf(", as packet %0d carried", header_seen[key]);
          keep_seq_repeats++;
        end else begin
          header_seen[key] = id;
        end
        $display("%s header %s (format %0d)%s", label, grouped(number, bytes), packet.format, again);
        if (i >= numbered)
          fail($sformatf("SA %0d packet %0d carries %s, expected it stopped", sa, id,
                         grouped(number, bytes)));
        else if (number !== (bytes == 4 ? {32'd0, want[31:0]} : want) || packet.seq !== want)
          fail($sformatf("SA %0d packet %0d carries %s with egr_tuser_seq %h, expected %s", sa, id,
                         grouped(number, bytes), packet.seq, grouped(want, 8)));
      end
    end
    keep_seq_sent += count;
    keep_seq_stops += count - numbered;
  endtask

  // SA table steps

  task automatic write_entry(int sa, int format, bit [63:0] seq);
    sa_write(sa, make_entry(format, seq));
    $display("keep seq: SA %0d written: format %0d, sequence %s", sa, format, grouped(seq, 8));
  endtask

  // The staged number is random, since KEEP_SEQ must ignore it
  task automatic keep_entry(int sa, int format);
    sa_write(sa, make_entry(format, {$urandom(), $urandom()}), 1);
    $display("keep seq: SA %0d written with KEEP_SEQ: format %0d", sa, format);
  endtask

  task automatic show_entry(int sa, bit [63:0] seq);
    bit [127:0] entry;
    sa_read(sa, entry);
    $display("keep seq: SA %0d reads format %0d, sequence %s", sa, entry[2:0], grouped(entry[127:64], 8));
    if (entry !== model.table_entries[sa] || entry[127:64] !== seq)
      fail($sformatf("SA %0d reads %h, expected %h with sequence %h", sa, entry, model.table_entries[sa], seq));
  endtask

  // Each mode must have taken its own path to the entry: the early read alone into an empty block,
  // the forward back to back, and the table when another SA's write-back sits in the forward
  task automatic begin_round(int sa, int mode);
    probe_sa = sa;
    entry_reads = '{0, 0, 0};
    $display("keep seq: SA %0d, packets %s", sa, MODE_NAME[mode]);
  endtask

  task automatic end_round(int sa, int mode);
    $display("keep seq: SA %0d entries read early %0d times, from the forward %0d, from the table %0d", sa,
             entry_reads[0], entry_reads[1], entry_reads[2]);
    if (mode == EMPTY_BLOCK ? entry_reads[1] + entry_reads[2] != 0 : entry_reads[mode] == 0)
      fail($sformatf("SA %0d: packets %s read their entries early %0d times, from the forward %0d and from the table %0d",
                     sa, MODE_NAME[mode], entry_reads[0], entry_reads[1], entry_reads[2]));
    probe_sa = -1;
  endtask

  // Format 1 to its stop, KEEP_SEQ to format 3 and past the old stop, then KEEP_SEQ back to format 1.
  // The entry starts at 0, so that the headers after the return repeat earlier ones.
  task automatic format_round_trip(int sa, int mode);
    int repeats;
    begin_round(sa, mode);
    write_entry(sa, 1, 64'd0);
    send_and_check(sa, mode, 3, 64'd0, 3);
    show_entry(sa, 64'd3);

    write_entry(sa, 1, 64'h0000_0000_FFFF_FFFD);
    send_and_check(sa, mode, 4, 64'h0000_0000_FFFF_FFFD, 2);
    show_entry(sa, 64'h0000_0000_FFFF_FFFF);

    keep_entry(sa, 3);
    send_and_check(sa, mode, 2, 64'h0000_0000_FFFF_FFFF, 2);
    show_entry(sa, 64'h0000_0001_0000_0001);

    repeats = keep_seq_repeats;
    keep_entry(sa, 1);
    send_and_check(sa, mode, 2, 64'h0000_0001_0000_0001, 2);
    show_entry(sa, 64'h0000_0001_0000_0003);
    if (keep_seq_repeats - repeats != 2)
      fail($sformatf("SA %0d: %0d format 1 headers repeat after the return to format 1, expected 2",
                     sa, keep_seq_repeats - repeats));
    end_round(sa, mode);
  endtask

  // KEEP_SEQ to format 1 makes a stop and KEEP_SEQ back to format 3 releases it. At 2^64 - 1 every
  // format is stopped, and a write without KEEP_SEQ restarts the entry.
  task automatic format_mirror(int sa, int mode);
    begin_round(sa, mode);
    write_entry(sa, 3, 64'hFFFF_FFFE_FFFF_FFFD);
    send_and_check(sa, mode, 2, 64'hFFFF_FFFE_FFFF_FFFD, 2);
    show_entry(sa, 64'hFFFF_FFFE_FFFF_FFFF);

    keep_entry(sa, 1);
    send_and_check(sa, mode, 2, 64'hFFFF_FFFE_FFFF_FFFF, 0);
    show_entry(sa, 64'hFFFF_FFFE_FFFF_FFFF);

    keep_entry(sa, 3);
    send_and_check(sa, mode, 2, 64'hFFFF_FFFE_FFFF_FFFF, 2);
    show_entry(sa, 64'hFFFF_FFFF_0000_0001);

    write_entry(sa, 3, 64'hFFFF_FFFF_FFFF_FFFD);
    send_and_check(sa, mode, 3, 64'hFFFF_FFFF_FFFF_FFFD, 2);
    keep_entry(sa, 1);
    send_and_check(sa, mode, 2, '1, 0);
    keep_entry(sa, 4);
    send_and_check(sa, mode, 2, '1, 0);
    show_entry(sa, '1);

    write_entry(sa, 2, 64'h10);
    send_and_check(sa, mode, 2, 64'h10, 2);
    show_entry(sa, 64'h12);
    end_round(sa, mode);
  endtask

  bit keep_seq_done = 0;

  task automatic test_keep_seq();
    bit [31:0] errors_before;
    check_latency = 1;
    check_extra = 1;
    csr_read(ERROR_PACKETS, errors_before);
    $display("keep seq: clk_core %0.3f ns, clk_csr %0.3f ns", period_ns, csr_period_ns);

    format_round_trip(41, BACK_TO_BACK);
    format_round_trip(297, EMPTY_BLOCK);
    format_round_trip(42, INTERLEAVED);
    format_mirror(170, BACK_TO_BACK);
    format_mirror(426, INTERLEAVED);

    check_latency = 0;
    check_extra = 0;
    check_counters();
    csr_expect(ERROR_PACKETS, errors_before + keep_seq_stops);
    $display("keep seq: %0d transmit packets on the SAs under test, %0d stopped, %0d format 1 headers repeated",
             keep_seq_sent, keep_seq_stops, keep_seq_repeats);
    keep_seq_done = 1;
  endtask

  // The verdict comes after the bench's own, so that a run stopped by the watchdog also gets one
  final
    if (test_name == "keep_seq") begin
      if (!keep_seq_done) $display("keep seq test: FAIL, the run ended before the test did, %0d errors", errors);
      else if (errors > 0) $display("keep seq test: FAIL, %0d errors", errors);
      else $display("keep seq test: PASS");
    end
