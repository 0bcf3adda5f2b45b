# Leave the bench's clocks to the start state, as before they were declared low
s/^  logic clk = 1'b0;$/  logic clk;/
s/^  logic fclk = 1'b0;$/  logic fclk;/
