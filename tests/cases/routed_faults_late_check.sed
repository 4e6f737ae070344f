# Lane netlist whose check report reaches the spine two cycles late

s/(chk_fail)/(chk_fail_early)/
s/(chk_seq\[\([0-7]\)\])/(chk_seq_early[\1])/
s/(chk_bank\[\([01]\)\])/(chk_bank_early[\1])/

/^ *output chk_fail;/a\
 wire chk_fail_early;\
 wire [7:0] chk_seq_early;\
 wire [1:0] chk_bank_early;\
 reg [10:0] check_late [0:1];

/^endmodule/i\
 always @(posedge clk) begin\
  check_late[0] <= {chk_fail_early, chk_seq_early, chk_bank_early};\
  check_late[1] <= check_late[0];\
 end\
 assign {chk_fail, chk_seq, chk_bank} = check_late[1];
