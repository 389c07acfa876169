// Mask code per output byte, from the byte's place against the packet edges.
// Edges come clamped to the beat (0 to 64), so each region is a pair of
// thermometer compares. The layer 3 bypass bytes all fall in beat 0.
module afu_mask
  import afu_pkg::*;
(
  input  logic         first,
  input  logic         bypass,
  input  logic         ipv6,
  input  logic [6:0]   edge_a,
  input  logic [6:0]   edge_b,
  input  logic [6:0]   edge_h,
  input  logic [6:0]   edge_e,
  input  logic [6:0]   edge_t,
  input  logic [6:0]   edge_auth,
  input  logic [5:0]   edge_l3,
  output logic [127:0] mask
);

  // layer 3 start, one-hot over beat 0
  logic [63:0] l3_start;
  logic [63:0] l3_fixed;

  always_comb begin
    for (int i = 0; i < 64; i++) l3_start[i] = first & (edge_l3 == 6'(i));
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (ipv6) begin
        l3_fixed[i] = l3_start[i] | ((i >= 1) & l3_start[(i + 63) % 64])
                    | ((i >= 2) & l3_start[(i + 62) % 64]) | ((i >= 3) & l3_start[(i + 61) % 64])
                    | ((i >= 4) & l3_start[(i + 60) % 64]) | ((i >= 5) & l3_start[(i + 59) % 64])
                    | ((i >= 7) & l3_start[(i + 57) % 64]);
      end else begin
        l3_fixed[i] = ((i >= 1) & l3_start[(i + 63) % 64]) | ((i >= 2) & l3_start[(i + 62) % 64])
                    | ((i >= 3) & l3_start[(i + 61) % 64]) | ((i >= 8) & l3_start[(i + 56) % 64])
                    | ((i >= 10) & l3_start[(i + 54) % 64]) | ((i >= 11) & l3_start[(i + 53) % 64]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic in_l3;
      logic auth;
      in_l3 = ~first | (7'(i) >= {1'b0, edge_l3});
      auth = in_l3 & (7'(i) < edge_auth) & ~l3_fixed[i];
      if (bypass) mask[2*i +: 2] = MASK_BYPASS;
      else if (7'(i) < edge_a) mask[2*i +: 2] = MASK_BYPASS;
      else if (7'(i) < edge_b) mask[2*i +: 2] = auth ? MASK_AUTH : MASK_BYPASS;
      else if (7'(i) < edge_h) mask[2*i +: 2] = MASK_BYPASS;
      else if (7'(i) < edge_e) mask[2*i +: 2] = MASK_ENCRYPT;
      else if (7'(i) < edge_t) mask[2*i +: 2] = MASK_TAG;
      else mask[2*i +: 2] = MASK_BYPASS;
    end
  end

endmodule
