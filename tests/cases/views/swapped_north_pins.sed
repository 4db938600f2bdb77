# Two north pins of group 2 swapped
s/^  PIN sg2_wr_data\[3\]$/  PIN swapped_pin/
s/^  END sg2_wr_data\[3\]$/  END swapped_pin/
s/^  PIN sg2_wr_data\[4\]$/  PIN sg2_wr_data[3]/
s/^  END sg2_wr_data\[4\]$/  END sg2_wr_data[3]/
s/^  PIN swapped_pin$/  PIN sg2_wr_data[4]/
s/^  END swapped_pin$/  END sg2_wr_data[4]/
