// Final netlist with a cell that no library holds

module euraquilo_olt (clk_line, reg_ack);
  input clk_line;
  output reg_ack;
  wire held;

  sky130_fd_sc_hd__buf_1 u_buffer (.A(clk_line), .X(held));
  sky130_fd_sc_hd__nobuf_1 u_unknown (.A(held), .X(reg_ack));
endmodule
