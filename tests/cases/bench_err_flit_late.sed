# The ERR flit of an error in set @SET@ is offered to the transmit buffer @LATE@
# clk cycles after its report, later than designed. The report is kept,
# updated and taken as before, and keeps the core clock running while it
# waits. The set is the one of the read whose flit the errors run times first,
# so that the other phases of the run see the design's own timing.
/^  logic                            report_taken;/a\
  logic                            report_offer;\
  logic [4:0]                      report_age;\
  always_ff @(posedge clk) report_age <= (rst || !report_valid) ? 5'd0 : (report_age == 5'd31 ? report_age : report_age + 5'd1);\
  assign report_offer = report_valid \&\& (report_flit[94:84] != 11'd@SET@ || report_age >= 5'd@LATE@);
s/    \.report_valid(report_valid),$/    .report_valid(report_offer),/
