// Modulo-3 arithmetic on 2-bit residues (values 0, 1 and 2)
package vpu_lane_pkg;

  function automatic logic [1:0] mod3_add(input logic [1:0] x, input logic [1:0] y);
    logic [2:0] sum;
    sum = 3'(x) + 3'(y);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] mod3_neg(input logic [1:0] x);
    return x == 2'd0 ? 2'd0 : 2'(2'd3 - x);
  endfunction

  function automatic logic [1:0] mod3_sub(input logic [1:0] x, input logic [1:0] y);
    return mod3_add(x, mod3_neg(y));
  endfunction

  function automatic logic [1:0] mod3_mul(input logic [1:0] x, input logic [1:0] y);
    logic [1:0] product;
    product = 2'd0;
    if (x != 2'd0 && y != 2'd0) begin
      product = x == y ? 2'd1 : 2'd2;
    end
    return product;
  endfunction

  // residue of a single bit at weight 2^k is 1 for even k and 2 for odd k
  function automatic logic [1:0] mod3_bit(input logic bit_value, input logic odd_weight);
    return bit_value ? (odd_weight ? 2'd2 : 2'd1) : 2'd0;
  endfunction

endpackage
