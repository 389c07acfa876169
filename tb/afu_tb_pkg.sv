// Packet generators, stand-in engine and router for the afu testbench
package afu_tb_pkg;
  import afu_model_pkg::*;

  typedef struct {
    bit       dir;
    bit [8:0] sa;
    int       format;      // security header format carried by a receive packet
    bit [8:0] header_sa;   // SA index carried in that header
    int       vlans;
    bit       ipv6;
    int       ihl;
    int       len;
    bit [63:0] seq;
    bit       reserved;    // set reserved bits of the header
  } shape_t;

  function automatic byte unsigned rand_byte();
    return byte'($urandom_range(255));
  endfunction

  function automatic int ins_of(shape_t s);
    return 14 + 4 * s.vlans + (s.ipv6 ? 40 : 4 * s.ihl) + 8;
  endfunction

  // Smallest declared length that is processed, not bypassed
  function automatic int min_len(shape_t s);
    int need = s.dir ? ins_of(s) + 8 * s.format + 20 : ins_of(s) + 4;
    return need < MIN_LEN ? MIN_LEN : need;
  endfunction

  function automatic shape_t random_shape(bit dir, bit [8:0] sa, int format);
    shape_t s;
    s.dir = dir;
    s.sa = sa;
    s.format = format;
    s.header_sa = sa;
    s.vlans = $urandom_range(2);
    s.ipv6 = $urandom_range(3) == 0;
    s.ihl = ($urandom_range(1) == 0) ? 5 : $urandom_range(15, 5);
    s.seq = {$urandom(), $urandom()};
    s.reserved = 0;
    s.len = 0;
    return s;
  endfunction

  // Small sizes are much more likely than jumbo frames
  function automatic int biased_len(int low);
    int pick = $urandom_range(99);
    int len;
    if (pick < 60) len = $urandom_range(low + 192, low);
    else if (pick < 85) len = $urandom_range(1518, low);
    else len = $urandom_range(MAX_LEN, low);
    return len > MAX_LEN ? MAX_LEN : len;
  endfunction

  // Header stack, security header for receive packets, payload and trailer
  function automatic bytes_t build(shape_t s);
    bytes_t b = new[s.len];
    int l3 = 14 + 4 * s.vlans;
    int l4 = l3 + (s.ipv6 ? 40 : 4 * s.ihl);
    int ins = l4 + 8;
    int hdr = 8 * s.format;
    int body = s.len - 4 - l3;
    byte unsigned full[];
    full = new[s.len > 160 ? s.len : 160];
    foreach (full[i]) full[i] = rand_byte();

    full[0] = full[0] & 8'hFE;
    for (int v = 0; v < s.vlans; v++) begin
      bit [15:0] tpid = $urandom_range(1) ? 16'h8100 : 16'h88A8;
      full[12 + 4 * v] = tpid[15:8];
      full[13 + 4 * v] = tpid[7:0];
    end
    if (s.ipv6) begin
      full[l3 - 2] = 8'h86;
      full[l3 - 1] = 8'hDD;
      full[l3] = {4'h6, full[l3][3:0]};
      full[l3 + 4] = (body - 40) >> 8;
      full[l3 + 5] = (body - 40) & 8'hFF;
      full[l3 + 6] = 17;
    end else begin
      bit [16:0] sum = 0;
      full[l3 - 2] = 8'h08;
      full[l3 - 1] = 8'h00;
      full[l3] = {4'h4, s.ihl[3:0]};
      full[l3 + 2] = body >> 8;
      full[l3 + 3] = body & 8'hFF;
      full[l3 + 6] = full[l3 + 6] & 8'h40;
      full[l3 + 7] = 0;
      full[l3 + 9] = 17;
      full[l3 + 10] = 0;
      full[l3 + 11] = 0;
      for (int i = 0; i < 4 * s.ihl; i += 2) begin
        sum = sum + {full[l3 + i], full[l3 + i + 1]};
        sum = sum[15:0] + sum[16];
      end
      full[l3 + 10] = ~sum[15:8];
      full[l3 + 11] = ~sum[7:0];
    end
    full[l4 + 4] = (s.len - 4 - l4) >> 8;
    full[l4 + 5] = (s.len - 4 - l4) & 8'hFF;

    if (s.dir) begin
      for (int i = 0; i < hdr; i++) full[ins + i] = 0;
      full[ins] = s.format[2:0];
      full[ins + 1] = {7'd0, s.header_sa[8]};
      full[ins + 2] = s.header_sa[7:0];
      if (s.format == 1) begin
        for (int i = 0; i < 4; i++) full[ins + 4 + i] = s.seq[31 - 8*i -: 8];
      end else if (s.format >= 2) begin
        for (int i = 0; i < 8; i++) full[ins + 4 + i] = s.seq[63 - 8*i -: 8];
      end
      if (s.reserved) begin
        full[ins + 1] = full[ins + 1] | 8'hA4;
        full[ins + 3] = 8'h5C;
        if (s.format > 1) full[ins + hdr - 1] = 8'h3B;
      end
    end

    for (int i = 0; i < s.len; i++) b[i] = full[i];
    return b;
  endfunction

  // Stand-in engine and router used by the loopback check

  function automatic byte unsigned keystream(int i);
    return byte'(8'h5A + 8'(i * 13) ^ 8'(i >> 3));
  endfunction

  // Tag over packed authenticate-only blocks, then the ciphertext blocks
  function automatic bit [127:0] stand_in_tag(bytes_t auth, bytes_t cipher);
    bit [127:0] tag = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    int blocks;
    for (int pass = 0; pass < 2; pass++) begin
      bytes_t src = pass == 0 ? auth : cipher;
      blocks = (src.size() + 15) / 16;
      for (int k = 0; k < blocks; k++) begin
        bit [127:0] block = '0;
        for (int i = 0; i < 16; i++)
          if (16 * k + i < src.size()) block[8*i +: 8] = src[16 * k + i];
        tag = (tag ^ block) * 128'h9E37_79B9_7F4A_7C15_F39C_C060_5CED_C835 + 128'd1;
        tag = tag ^ (tag >> 61);
      end
      tag = tag ^ {96'd0, src.size()};
    end
    return tag;
  endfunction

endpackage
