// Block harness of the rate testbenches, included inside the testbench module
// Declare RUN_NAME, period_ns and csr_period_ns ahead of the include, because the clock
// generators and fail() read them.

  // CSR map

  localparam bit [15:0] SA_DATA = 16'h020, SA_COMMAND = 16'h030;
  localparam bit [15:0] TX_PACKETS = 16'h040, RX_PACKETS = 16'h044, ERROR_PACKETS = 16'h048;
  localparam bit [1:0] OKAY = 2'b00;
  localparam int CSR_TIMEOUT = 400;

  // Clocks, resets and ports

  logic clk_core = 0, clk_csr = 0;
  logic clk_test0 = 0, clk_test1 = 0, clk_test2 = 0, clk_test3 = 0;
  logic rst_core_n = 0, rst_csr_n = 0;

  logic [511:0] ing_tdata = '0;
  logic [63:0]  ing_tkeep = '0;
  logic         ing_tlast = 0, ing_tvalid = 0;
  logic         ing_tready;
  logic         ing_tuser_dir = 0;
  logic [13:0]  ing_tuser_len = '0;
  logic [8:0]   ing_tuser_sa = '0;

  logic [511:0] egr_tdata;
  logic [63:0]  egr_tkeep;
  logic         egr_tlast, egr_tvalid;
  logic         egr_tready = 1;
  logic [127:0] egr_tuser_mask;
  logic [8:0]   egr_tuser_sa;
  logic         egr_tuser_dir;
  logic [63:0]  egr_tuser_seq;
  logic [2:0]   egr_tuser_format;
  logic [127:0] egr_tuser_tag;
  logic         egr_tuser_error;

  logic [15:0] csr_awaddr = '0, csr_araddr = '0;
  logic        csr_awvalid = 0, csr_wvalid = 0, csr_bready = 0, csr_arvalid = 0, csr_rready = 0;
  logic        csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic [1:0]  csr_bresp, csr_rresp;
  logic [31:0] csr_rdata;

  logic        scan_mode = 0, scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  afu dut (.*);

  // Clock generators

  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #0.3;
    forever #(csr_period_ns / 2) clk_csr = ~clk_csr;
  end

  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic release_resets();
    repeat (20) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1;
    rst_csr_n = 1;
    repeat (20) @(posedge clk_csr);
    @(negedge clk_csr);
  endtask

  // Failures

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%s: ERROR at %0.3f ns: %s", RUN_NAME, $realtime, message);
  endfunction

  // AXI4-Lite master
  // Every access starts at a falling clk_csr edge and ends at one.

  task automatic csr_write(bit [15:0] addr, bit [31:0] data);
    bit aw, w, b;
    int waited = 0;
    csr_awaddr <= addr;
    csr_awvalid <= 1;
    csr_wdata <= data;
    csr_wstrb <= 4'hF;
    csr_wvalid <= 1;
    csr_bready <= 1;
    do begin
      @(posedge clk_csr);
      aw = csr_awvalid && csr_awready === 1'b1;
      w = csr_wvalid && csr_wready === 1'b1;
      b = csr_bvalid === 1'b1;
      if (b && csr_bresp !== OKAY) fail($sformatf("write of %h to %h answered %b", data, addr, csr_bresp));
      @(negedge clk_csr);
      if (aw) csr_awvalid <= 0;
      if (w) csr_wvalid <= 0;
      if (++waited > CSR_TIMEOUT) begin
        fail($sformatf("no write response from %h", addr));
        break;
      end
    end while (!b);
    csr_bready <= 0;
  endtask

  task automatic csr_read(bit [15:0] addr, output bit [31:0] data);
    bit ar, r;
    int waited = 0;
    csr_araddr <= addr;
    csr_arvalid <= 1;
    csr_rready <= 1;
    do begin
      @(posedge clk_csr);
      ar = csr_arvalid && csr_arready === 1'b1;
      r = csr_rvalid === 1'b1;
      if (r && csr_rresp !== OKAY) fail($sformatf("read of %h answered %b", addr, csr_rresp));
      data = csr_rdata;
      @(negedge clk_csr);
      if (ar) csr_arvalid <= 0;
      if (++waited > CSR_TIMEOUT) begin
        fail($sformatf("no read response from %h", addr));
        break;
      end
    end while (!r);
    csr_rready <= 0;
  endtask

  // Packet counters against the packets that left
  task automatic check_counters(longint transmit, longint receive, longint errored);
    bit [31:0] count;
    @(negedge clk_csr);
    csr_read(TX_PACKETS, count);
    if (count != 32'(transmit)) fail($sformatf("TX_PACKETS reads %0d, %0d transmit packets left", count, transmit));
    csr_read(RX_PACKETS, count);
    if (count != 32'(receive)) fail($sformatf("RX_PACKETS reads %0d, %0d receive packets left", count, receive));
    csr_read(ERROR_PACKETS, count);
    if (count != 32'(errored))
      fail($sformatf("ERROR_PACKETS reads %0d, %0d packets left with an error", count, errored));
  endtask

  // SA table access

  function automatic bit [127:0] make_entry(int format, bit [63:0] seq);
    bit [127:0] entry;
    entry[2:0] = format[2:0];
    entry[7:3] = $urandom_range(31);
    entry[15:8] = 8'd16;
    entry[63:16] = {$urandom(), 16'($urandom())};
    entry[127:64] = seq;
    return entry;
  endfunction

  task automatic sa_stage(bit [127:0] entry, int words = 4);
    for (int w = 0; w < words; w++) csr_write(SA_DATA + 4 * w, entry[32*w +: 32]);
  endtask

  task automatic sa_command(int sa, bit write = 0, bit keep_seq = 0);
    csr_write(SA_COMMAND, {14'd0, keep_seq, write, 7'd0, 9'(sa)});
  endtask

  // Ingress

  // A well-framed UDP packet of the given stack on SA sa, whose entry has the given format. A len
  // of 0 gives the smallest length that is processed and not bypassed.
  function automatic afu_input make_packet(bit dir, int sa, int format, int vlans, bit ipv6, int ihl, int len);
    afu_input packet = new();
    shape_t shape = random_shape(dir, 9'(sa), format);
    bytes_t bytes;
    shape.vlans = vlans;
    shape.ipv6 = ipv6;
    shape.ihl = ihl;
    shape.len = len > 0 ? len : min_len(shape);
    if (shape.len < min_len(shape))
      fail($sformatf("length %0d is below the smallest processed length %0d", shape.len, min_len(shape)));
    bytes = build(shape);
    packet.bytes = new[ceil_beats(shape.len) * BEAT];
    foreach (packet.bytes[i]) packet.bytes[i] = i < bytes.size() ? bytes[i] : rand_byte();
    packet.len = shape.len;
    packet.dir = dir;
    packet.sa = 9'(sa);
    packet.last_beat = ceil_beats(shape.len);
    return packet;
  endfunction

  bit ing_handshake = 0;
  always @(posedge clk_core) ing_handshake <= ing_tvalid && ing_tready === 1'b1;

  // Offers beat b from a falling clk_core edge and returns at the falling edge after the handshake
  task automatic offer_beat(afu_input packet, int b);
    for (int i = 0; i < BEAT; i++) ing_tdata[8*i +: 8] <= packet.bytes[BEAT * b + i];
    ing_tkeep <= '1;
    ing_tlast <= b + 1 == packet.last_beat;
    ing_tvalid <= 1;
    ing_tuser_dir <= packet.dir;
    ing_tuser_len <= 14'(packet.len);
    ing_tuser_sa <= packet.sa;
    do @(negedge clk_core); while (!ing_handshake);
  endtask
