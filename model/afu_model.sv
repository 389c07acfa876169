// Reference model of the authentication framing unit
package afu_model_pkg;

  localparam int BEAT = 64;
  localparam int MIN_LEN = 64;
  localparam int MAX_LEN = 9216;
  localparam int TAG = 16;

  typedef byte unsigned bytes_t[];
  typedef bit [1:0] codes_t[];

  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit [127:0] mask;
    bit [8:0]   sa;
    bit         dir;
    bit [63:0]  seq;
    bit [2:0]   format;
    bit [127:0] tag;
    bit         error;
  } beat_t;

  typedef struct {
    bit ok;
    int vlans;
    int l3;
    bit ipv6;
    int ihl;
    int l4;
    int ins;
  } layers_t;

  // Packet as offered on the ingress
  class afu_input;
    bytes_t   bytes;       // every byte sent, whole beats
    int       len;         // declared length
    bit       dir;
    bit [8:0] sa;
    int       last_beat;   // beat carrying ing_tlast, counted from 1

    function int beats_sent();
      return bytes.size() / BEAT;
    endfunction
  endclass

  // Expected egress packet
  class afu_output;
    bytes_t    data;       // egress positions 0 to L-1
    codes_t    mask;
    beat_t     beats[$];
    bit        bypass;
    bit        length_error;
    bit        takes_seq;
    bit [63:0] seq;
    bit [2:0]  format;
    int        p;
    int        l;
    int        hdr;
    int        len;
    layers_t   layers;
  endclass

  function automatic bit entry_valid(bit [127:0] entry);
    return entry[2:0] >= 1 && entry[2:0] <= 4 && entry[15:8] == 8'd16;
  endfunction

  function automatic int ceil_beats(int bytes);
    return (bytes + BEAT - 1) / BEAT;
  endfunction

  function automatic int clamp_len(int len);
    if (len > MAX_LEN) return MAX_LEN;
    if (len < MIN_LEN) return MIN_LEN;
    return len;
  endfunction

  // Ethernet CRC-32 over count bytes from first
  function automatic bit [31:0] crc32(bytes_t b, int first, int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'd0, b[i]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // CRC input: authenticate-only bytes as they are, all others as 0xFF
  function automatic bit [31:0] invariant_crc(bytes_t b, codes_t m, int first, int count);
    bytes_t seen = new[b.size()];
    for (int i = 0; i < b.size(); i++)
      seen[i] = (i < m.size() && m[i] == 2'b01) ? b[i] : 8'hFF;
    return crc32(seen, first, count);
  endfunction

  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // RFC 1624 equation 3
  function automatic bit [15:0] patch_checksum(bit [15:0] old_sum, bit [15:0] old_field,
                                               bit [15:0] new_field);
    return ~ones_add(ones_add(~old_sum, ~old_field), new_field);
  endfunction

  function automatic bit [15:0] get16(bytes_t b, int at);
    return {b[at], b[at + 1]};
  endfunction

  function automatic void put16(ref bytes_t b, input int at, input bit [15:0] value);
    b[at] = value[15:8];
    b[at + 1] = value[7:0];
  endfunction

  function automatic layers_t parse(bytes_t b);
    layers_t r;
    bit [15:0] ethertype;
    bit [15:0] fragment;
    r.ok = 0;
    r.vlans = 0;
    r.l3 = 14;
    ethertype = get16(b, 12);
    while (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
      if (r.vlans == 2) return r;
      r.vlans++;
      r.l3 += 4;
      ethertype = get16(b, r.l3 - 2);
    end
    if (ethertype == 16'h0800) begin
      r.ipv6 = 0;
      r.ihl = b[r.l3] & 8'h0F;
      fragment = get16(b, r.l3 + 6);
      if (b[r.l3][7:4] != 4 || r.ihl < 5 || b[r.l3 + 9] != 17 || fragment[13:0] != 0) return r;
      r.l4 = r.l3 + 4 * r.ihl;
    end else if (ethertype == 16'h86DD) begin
      r.ipv6 = 1;
      r.ihl = 0;
      if (b[r.l3][7:4] != 6 || b[r.l3 + 6] != 17) return r;
      r.l4 = r.l3 + 40;
    end else begin
      return r;
    end
    r.ins = r.l4 + 8;
    r.ok = 1;
    return r;
  endfunction

  // Mask codes of input bytes 0 to ins-1
  function automatic codes_t header_mask(layers_t r);
    codes_t m = new[r.ins];
    for (int i = 0; i < r.ins; i++) begin
      int off;
      if (i < r.l3) begin
        m[i] = 2'b00;
      end else if (i < r.l4) begin
        off = i - r.l3;
        if (r.ipv6) m[i] = (off <= 5 || off == 7) ? 2'b00 : 2'b01;
        else m[i] = (off inside {1, 2, 3, 8, 10, 11}) ? 2'b00 : 2'b01;
      end else begin
        off = i - r.l4;
        m[i] = (off >= 4) ? 2'b00 : 2'b01;
      end
    end
    return m;
  endfunction

  // Input bytes 0 to ins-1 with the length fields patched by delta
  function automatic bytes_t patch_header(bytes_t b, layers_t r, int delta);
    bytes_t h = new[r.ins];
    bit [15:0] d = delta[15:0];
    for (int i = 0; i < r.ins; i++) h[i] = b[i];
    if (r.ipv6) begin
      put16(h, r.l3 + 4, get16(h, r.l3 + 4) + d);
    end else begin
      bit [15:0] old_total = get16(h, r.l3 + 2);
      bit [15:0] new_total = old_total + d;
      put16(h, r.l3 + 2, new_total);
      put16(h, r.l3 + 10, patch_checksum(get16(h, r.l3 + 10), old_total, new_total));
    end
    put16(h, r.l4 + 4, get16(h, r.l4 + 4) + d);
    put16(h, r.l4 + 6, 16'd0);
    return h;
  endfunction

  // Declared-length framing: the bytes the block works on
  function automatic bytes_t framed_bytes(afu_input in, output bit length_error);
    int len = clamp_len(in.len);
    int n = ceil_beats(len);
    int kept = (in.last_beat < n ? in.last_beat : n) * BEAT;
    bytes_t b = new[n * BEAT];
    length_error = (len != in.len) || (in.last_beat != n);
    for (int i = 0; i < n * BEAT; i++) b[i] = (i < kept && i < in.bytes.size()) ? in.bytes[i] : 8'h00;
    return b;
  endfunction

  function automatic void cut_beats(afu_output o, afu_input in);
    int nb = ceil_beats(o.l);
    o.beats.delete();
    for (int k = 0; k < nb; k++) begin
      beat_t t;
      t = '{default: '0};
      for (int i = 0; i < BEAT; i++) begin
        int pos = k * BEAT + i;
        if (pos < o.l) begin
          t.data[8*i +: 8] = o.data[pos];
          t.mask[2*i +: 2] = o.mask[pos];
          t.keep[i] = (pos >= o.p);
        end
      end
      t.last = (k == nb - 1);
      t.sa = in.sa;
      t.dir = in.dir;
      t.seq = o.seq;
      t.format = o.format;
      if (t.last) t.error = o.length_error || o.bypass;
      o.beats.push_back(t);
    end
  endfunction

  // Expected egress of one packet given the SA entry it reads
  function automatic afu_output predict(afu_input in, bit [127:0] entry);
    afu_output o = new();
    bytes_t b;
    bytes_t h;
    codes_t hm;
    layers_t r;
    int len;
    int fmt;
    bit [127:0] tag = '0;

    b = framed_bytes(in, o.length_error);
    len = clamp_len(in.len);
    o.len = len;
    r = parse(b);
    o.layers = r;
    fmt = entry[2:0];
    o.hdr = 8 * fmt;
    o.bypass = !r.ok || !entry_valid(entry);
    if (!o.bypass) begin
      if (!in.dir) begin
        o.bypass = len < r.ins + 4;
      end else begin
        o.bypass = len < r.ins + o.hdr + 20;
        if (!o.bypass)
          o.bypass = b[r.ins][2:0] != fmt[2:0] || {b[r.ins + 1][0], b[r.ins + 2]} != in.sa;
      end
    end

    if (o.bypass) begin
      o.p = 0;
      o.l = len;
      o.seq = 0;
      o.format = 0;
      o.takes_seq = 0;
      o.data = new[len];
      o.mask = new[len];
      for (int i = 0; i < len; i++) begin
        o.data[i] = b[i];
        o.mask[i] = 2'b00;
      end
      cut_beats(o, in);
      return o;
    end

    o.format = fmt[2:0];
    hm = header_mask(r);
    if (!in.dir) begin
      int e;
      o.p = (16 - (r.ins + o.hdr) % 16) % 16;
      e = o.p + o.hdr + len - 4;
      o.l = e + 20;
      o.seq = entry[127:64];
      o.takes_seq = 1;
      h = patch_header(b, r, o.hdr + 16);
      o.data = new[o.l];
      o.mask = new[o.l];
      foreach (o.data[i]) begin
        o.data[i] = 0;
        o.mask[i] = 2'b00;
      end
      for (int i = 0; i < r.ins; i++) begin
        o.data[o.p + i] = h[i];
        o.mask[o.p + i] = hm[i];
      end
      o.data[o.p + r.ins] = {5'd0, o.format};
      o.data[o.p + r.ins + 1] = {7'd0, in.sa[8]};
      o.data[o.p + r.ins + 2] = in.sa[7:0];
      if (fmt == 1) begin
        for (int i = 0; i < 4; i++) o.data[o.p + r.ins + 4 + i] = o.seq[31 - 8*i -: 8];
      end else begin
        for (int i = 0; i < 8; i++) o.data[o.p + r.ins + 4 + i] = o.seq[63 - 8*i -: 8];
      end
      for (int i = r.ins; i <= len - 5; i++) begin
        o.data[o.p + o.hdr + i] = b[i];
        o.mask[o.p + o.hdr + i] = 2'b10;
      end
      for (int i = 0; i < TAG; i++) o.mask[e + i] = 2'b11;
    end else begin
      int e;
      o.p = (16 - r.ins % 16) % 16;
      e = o.p + len - o.hdr - 20;
      o.l = e + 4;
      o.takes_seq = 0;
      o.seq = 0;
      if (fmt == 1) begin
        for (int i = 0; i < 4; i++) o.seq[31 - 8*i -: 8] = b[r.ins + 4 + i];
      end else begin
        for (int i = 0; i < 8; i++) o.seq[63 - 8*i -: 8] = b[r.ins + 4 + i];
      end
      for (int i = 0; i < TAG; i++) tag[8*i +: 8] = b[len - 20 + i];
      h = patch_header(b, r, -(o.hdr + 16));
      o.data = new[o.l];
      o.mask = new[o.l];
      foreach (o.data[i]) begin
        o.data[i] = 0;
        o.mask[i] = 2'b00;
      end
      for (int i = 0; i < r.ins; i++) begin
        o.data[o.p + i] = h[i];
        o.mask[o.p + i] = hm[i];
      end
      for (int i = r.ins + o.hdr; i <= len - 21; i++) begin
        o.data[o.p + i - o.hdr] = b[i];
        o.mask[o.p + i - o.hdr] = 2'b10;
      end
    end

    begin
      bit [31:0] crc = invariant_crc(o.data, o.mask, o.p, o.l - 4 - o.p);
      for (int i = 0; i < 4; i++) o.data[o.l - 4 + i] = crc[8*i +: 8];
    end
    cut_beats(o, in);
    if (in.dir) o.beats[o.beats.size() - 1].tag = tag;
    return o;
  endfunction

  // Authenticate-only and encrypted bytes of an egress packet, in packet order
  function automatic bytes_t bytes_with_code(bytes_t b, codes_t m, bit [1:0] code);
    bytes_t picked;
    int count = 0;
    for (int i = 0; i < m.size(); i++) if (m[i] == code) count++;
    picked = new[count];
    count = 0;
    for (int i = 0; i < m.size(); i++) if (m[i] == code) picked[count++] = b[i];
    return picked;
  endfunction

  // SA table as the block should hold it
  class afu_model;
    bit [127:0] table_entries[512];

    function afu_output run(afu_input in);
      afu_output o = predict(in, table_entries[in.sa]);
      if (o.takes_seq) table_entries[in.sa][127:64] = table_entries[in.sa][127:64] + 64'd1;
      return o;
    endfunction
  endclass

endpackage
