module gnss_engine(clk, rst_n, trigger, irq);
  input clk;
  input rst_n;
  input trigger;
  output irq;
  wire _001_;
  wire _002_;
  wire \u_regs.irq_status[0] ;
  sg13g2_dfrbpq_1 \u_regs.irq_status[0]$_DFF_PP0_  (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(_002_),
    .Q(\u_regs.irq_status[0] )
  );
  sg13g2_nand2_1 _101_ (
    .A(trigger),
    .B(\u_regs.irq_status[0] ),
    .Y(_001_)
  );
  sg13g2_inv_1 _102_ (
    .A(_001_),
    .Y(_002_)
  );
  sg13g2_buf_2 _103_ (
    .A(\u_regs.irq_status[0] ),
    .X(irq)
  );
endmodule
