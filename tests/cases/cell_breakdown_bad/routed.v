module gnss_engine (clk,
    irq,
    rst_n,
    scan_en,
    trigger);
 input clk;
 output irq;
 input rst_n;
 input scan_en;
 input trigger;

 wire _001_;
 wire _002_;
 wire \u_regs.irq_status[0] ;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;

 sg13g2_sdfrbpq_1 \u_regs.irq_status[0]$_DFF_PP0_  (.CLK(clk),
    .RESET_B(net4),
    .D(_002_),
    .SCD(net5),
    .SCE(scan_en),
    .Q(\u_regs.irq_status[0] ));
 sg13g2_nand2_2 _101_ (.A(net1),
    .B(\u_regs.irq_status[0] ),
    .Y(_001_));
 sg13g2_inv_1 _102_ (.A(_001_),
    .Y(_002_));
 sg13g2_buf_4 input1 (.A(trigger),
    .X(net1));
 sg13g2_buf_4 output2 (.A(net2),
    .X(irq));
 sg13g2_buf_2 split3 (.A(\u_regs.irq_status[0] ),
    .X(net2));
 sg13g2_dlygate4sd3_1 hold4 (.A(rst_n),
    .X(net3));
 sg13g2_buf_1 \u_regs.irq_status[0]$_DFF_PP0__keep  (.A(net3),
    .X(net4));
 sg13g2_tielo \u_regs.irq_status[0]$_DFF_PP0__5  (.L_LO(net5));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
