# Written by make_case.py beside it. Edit the script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gnss_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 815520 113400 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 15120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 7680 18900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 7680 22680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 7680 26460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 7680 30240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 7680 34020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 7680 37800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 7680 41580 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 7680 45360 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 7680 49140 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 7680 52920 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 7680 56700 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 7680 60480 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 7680 64260 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 7680 68040 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 7680 71820 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 7680 75600 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 7680 79380 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 7680 83160 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 7680 86940 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 7680 90720 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 7680 94500 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 7680 98280 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 7680 102060 FS DO 1667 BY 1 STEP 480 0 ;
COMPONENTS 180 ;
    - u_capture.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 37680 37800 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 27680 22680 ) N ;
    - u_capture.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 45680 45360 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 51680 22680 ) N ;
    - u_capture.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 53680 37800 ) N ;
    - u_capture.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 61680 45360 ) N ;
    - u_capture.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 69680 37800 ) N ;
    - u_capture.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 77680 45360 ) N ;
    - u_wipeoff.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 137680 37800 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 127680 22680 ) N ;
    - u_wipeoff.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 145680 45360 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 151680 22680 ) N ;
    - u_wipeoff.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 153680 37800 ) N ;
    - u_wipeoff.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 161680 45360 ) N ;
    - u_wipeoff.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 169680 37800 ) N ;
    - u_wipeoff.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177680 45360 ) N ;
    - u_fft.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 237680 37800 ) N ;
    - _104_ sg13g2_nand2_1 + PLACED ( 227680 22680 ) N ;
    - u_fft.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 245680 45360 ) N ;
    - _105_ sg13g2_nand2_1 + PLACED ( 251680 22680 ) N ;
    - u_fft.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 253680 37800 ) N ;
    - u_fft.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 261680 45360 ) N ;
    - u_fft.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 269680 37800 ) N ;
    - u_fft.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 277680 45360 ) N ;
    - u_detector.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 337680 37800 ) N ;
    - _106_ sg13g2_nand2_1 + PLACED ( 327680 22680 ) N ;
    - u_detector.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 345680 45360 ) N ;
    - _107_ sg13g2_nand2_1 + PLACED ( 351680 22680 ) N ;
    - u_detector.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 353680 37800 ) N ;
    - u_detector.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 361680 45360 ) N ;
    - u_detector.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 369680 37800 ) N ;
    - u_detector.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 377680 45360 ) N ;
    - u_sequencer.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 437680 37800 ) N ;
    - _108_ sg13g2_nand2_1 + PLACED ( 427680 22680 ) N ;
    - u_sequencer.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 445680 45360 ) N ;
    - _109_ sg13g2_nand2_1 + PLACED ( 451680 22680 ) N ;
    - u_sequencer.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 453680 37800 ) N ;
    - u_sequencer.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 461680 45360 ) N ;
    - u_sequencer.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 469680 37800 ) N ;
    - u_sequencer.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 477680 45360 ) N ;
    - u_solver.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 537680 37800 ) N ;
    - _110_ sg13g2_nand2_1 + PLACED ( 527680 22680 ) N ;
    - u_solver.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 545680 45360 ) N ;
    - _111_ sg13g2_nand2_1 + PLACED ( 551680 22680 ) N ;
    - u_solver.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 553680 37800 ) N ;
    - u_solver.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 561680 45360 ) N ;
    - u_solver.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 569680 37800 ) N ;
    - u_solver.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 577680 45360 ) N ;
    - u_regs.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 637680 37800 ) N ;
    - _112_ sg13g2_nand2_1 + PLACED ( 627680 22680 ) N ;
    - u_regs.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 645680 45360 ) N ;
    - _113_ sg13g2_nand2_1 + PLACED ( 651680 22680 ) N ;
    - u_regs.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 653680 37800 ) N ;
    - u_regs.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 661680 45360 ) N ;
    - u_regs.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 669680 37800 ) N ;
    - u_regs.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 677680 45360 ) N ;
    - u_axi_slave.state_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 737680 37800 ) N ;
    - _114_ sg13g2_nand2_1 + PLACED ( 727680 22680 ) N ;
    - u_axi_slave.state_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 745680 45360 ) N ;
    - _115_ sg13g2_nand2_1 + PLACED ( 751680 22680 ) N ;
    - u_axi_slave.state_reg\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 753680 37800 ) N ;
    - u_axi_slave.state_reg\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 761680 45360 ) N ;
    - u_axi_slave.state_reg\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 769680 37800 ) N ;
    - u_axi_slave.state_reg\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 777680 45360 ) N ;
    - spare_m00_inv_0 sg13g2_inv_2 + PLACED ( 52680 60480 ) N ;
    - spare_m00_nand2_1 sg13g2_nand2_1 + PLACED ( 57480 60480 ) N ;
    - spare_m00_nor2_2 sg13g2_nor2_1 + PLACED ( 62280 60480 ) N ;
    - spare_m00_a21oi_3 sg13g2_a21oi_1 + PLACED ( 67080 60480 ) N ;
    - spare_m00_o21ai_4 sg13g2_o21ai_1 + PLACED ( 71880 60480 ) N ;
    - spare_m00_xor2_5 sg13g2_xor2_1 + PLACED ( 76680 60480 ) N ;
    - spare_m00_mux2_6 sg13g2_mux2_1 + PLACED ( 81480 60480 ) N ;
    - spare_m00_buf_7 sg13g2_buf_2 + PLACED ( 86280 60480 ) N ;
    - spare_m00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 52680 56700 ) N ;
    - spare_m00_tie_lo0 sg13g2_tielo + PLACED ( 52680 52920 ) N ;
    - spare_m00_tie_lo1 sg13g2_tielo + PLACED ( 54680 52920 ) N ;
    - spare_m00_tie_lo2 sg13g2_tielo + PLACED ( 56680 52920 ) N ;
    - spare_m00_tie_hi0 sg13g2_tiehi + PLACED ( 72680 52920 ) N ;
    - spare_m01_inv_0 sg13g2_inv_2 + PLACED ( 252680 60480 ) N ;
    - spare_m01_nand2_1 sg13g2_nand2_1 + PLACED ( 257480 60480 ) N ;
    - spare_m01_nor2_2 sg13g2_nor2_1 + PLACED ( 262280 60480 ) N ;
    - spare_m01_a21oi_3 sg13g2_a21oi_1 + PLACED ( 267080 60480 ) N ;
    - spare_m01_o21ai_4 sg13g2_o21ai_1 + PLACED ( 271880 60480 ) N ;
    - spare_m01_xor2_5 sg13g2_xor2_1 + PLACED ( 276680 60480 ) N ;
    - spare_m01_mux2_6 sg13g2_mux2_1 + PLACED ( 281480 60480 ) N ;
    - spare_m01_buf_7 sg13g2_buf_2 + PLACED ( 286280 60480 ) N ;
    - spare_m01_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 252680 56700 ) N ;
    - spare_m01_tie_lo0 sg13g2_tielo + PLACED ( 252680 52920 ) N ;
    - spare_m01_tie_lo1 sg13g2_tielo + PLACED ( 254680 52920 ) N ;
    - spare_m01_tie_lo2 sg13g2_tielo + PLACED ( 256680 52920 ) N ;
    - spare_m01_tie_hi0 sg13g2_tiehi + PLACED ( 272680 52920 ) N ;
    - spare_m02_inv_0 sg13g2_inv_2 + PLACED ( 452680 60480 ) N ;
    - spare_m02_nand2_1 sg13g2_nand2_1 + PLACED ( 457480 60480 ) N ;
    - spare_m02_nor2_2 sg13g2_nor2_1 + PLACED ( 462280 60480 ) N ;
    - spare_m02_a21oi_3 sg13g2_a21oi_1 + PLACED ( 467080 60480 ) N ;
    - spare_m02_o21ai_4 sg13g2_o21ai_1 + PLACED ( 471880 60480 ) N ;
    - spare_m02_xor2_5 sg13g2_xor2_1 + PLACED ( 476680 60480 ) N ;
    - spare_m02_mux2_6 sg13g2_mux2_1 + PLACED ( 481480 60480 ) N ;
    - spare_m02_buf_7 sg13g2_buf_2 + PLACED ( 486280 60480 ) N ;
    - spare_m02_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 452680 56700 ) N ;
    - spare_m02_tie_lo0 sg13g2_tielo + PLACED ( 452680 52920 ) N ;
    - spare_m02_tie_lo1 sg13g2_tielo + PLACED ( 454680 52920 ) N ;
    - spare_m02_tie_lo2 sg13g2_tielo + PLACED ( 456680 52920 ) N ;
    - spare_m02_tie_hi0 sg13g2_tiehi + PLACED ( 472680 52920 ) N ;
    - spare_m03_inv_0 sg13g2_inv_2 + PLACED ( 652680 60480 ) N ;
    - spare_m03_nand2_1 sg13g2_nand2_1 + PLACED ( 657480 60480 ) N ;
    - spare_m03_nor2_2 sg13g2_nor2_1 + PLACED ( 662280 60480 ) N ;
    - spare_m03_a21oi_3 sg13g2_a21oi_1 + PLACED ( 667080 60480 ) N ;
    - spare_m03_o21ai_4 sg13g2_o21ai_1 + PLACED ( 671880 60480 ) N ;
    - spare_m03_xor2_5 sg13g2_xor2_1 + PLACED ( 676680 60480 ) N ;
    - spare_m03_mux2_6 sg13g2_mux2_1 + PLACED ( 681480 60480 ) N ;
    - spare_m03_buf_7 sg13g2_buf_2 + PLACED ( 686280 60480 ) N ;
    - spare_m03_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 652680 56700 ) N ;
    - spare_m03_tie_lo0 sg13g2_tielo + PLACED ( 652680 52920 ) N ;
    - spare_m03_tie_lo1 sg13g2_tielo + PLACED ( 654680 52920 ) N ;
    - spare_m03_tie_lo2 sg13g2_tielo + PLACED ( 656680 52920 ) N ;
    - spare_m03_tie_hi0 sg13g2_tiehi + PLACED ( 672680 52920 ) N ;
    - spare_m04_inv_0 sg13g2_inv_2 + PLACED ( 752680 60480 ) N ;
    - spare_m04_nand2_1 sg13g2_nand2_1 + PLACED ( 757480 60480 ) N ;
    - spare_m04_nor2_2 sg13g2_nor2_1 + PLACED ( 762280 60480 ) N ;
    - spare_m04_a21oi_3 sg13g2_a21oi_1 + PLACED ( 767080 60480 ) N ;
    - spare_m04_o21ai_4 sg13g2_o21ai_1 + PLACED ( 771880 60480 ) N ;
    - spare_m04_xor2_5 sg13g2_xor2_1 + PLACED ( 776680 60480 ) N ;
    - spare_m04_mux2_6 sg13g2_mux2_1 + PLACED ( 781480 60480 ) N ;
    - spare_m04_buf_7 sg13g2_buf_2 + PLACED ( 786280 60480 ) N ;
    - spare_m04_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 752680 56700 ) N ;
    - spare_m04_tie_lo0 sg13g2_tielo + PLACED ( 752680 52920 ) N ;
    - spare_m04_tie_lo1 sg13g2_tielo + PLACED ( 754680 52920 ) N ;
    - spare_m04_tie_lo2 sg13g2_tielo + PLACED ( 756680 52920 ) N ;
    - spare_m04_tie_hi0 sg13g2_tiehi + PLACED ( 772680 52920 ) N ;
    - spare_b00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 47680 79380 ) N ;
    - spare_b00_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 59680 79380 ) N ;
    - spare_b00_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 71680 79380 ) N ;
    - spare_b00_tie_lo0 sg13g2_tielo + PLACED ( 47680 75600 ) N ;
    - spare_b00_tie_lo1 sg13g2_tielo + PLACED ( 49680 75600 ) N ;
    - spare_b00_tie_hi0 sg13g2_tiehi + PLACED ( 67680 75600 ) N ;
    - spare_b01_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 147680 79380 ) N ;
    - spare_b01_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 159680 79380 ) N ;
    - spare_b01_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 171680 79380 ) N ;
    - spare_b01_flop_3 sg13g2_sdfrbpq_1 + PLACED ( 183680 79380 ) N ;
    - spare_b01_tie_lo0 sg13g2_tielo + PLACED ( 147680 75600 ) N ;
    - spare_b01_tie_lo1 sg13g2_tielo + PLACED ( 149680 75600 ) N ;
    - spare_b01_tie_hi0 sg13g2_tiehi + PLACED ( 167680 75600 ) N ;
    - spare_b02_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 247680 79380 ) N ;
    - spare_b02_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 259680 79380 ) N ;
    - spare_b02_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 271680 79380 ) N ;
    - spare_b02_tie_lo0 sg13g2_tielo + PLACED ( 247680 75600 ) N ;
    - spare_b02_tie_lo1 sg13g2_tielo + PLACED ( 249680 75600 ) N ;
    - spare_b02_tie_hi0 sg13g2_tiehi + PLACED ( 267680 75600 ) N ;
    - spare_b03_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 347680 79380 ) N ;
    - spare_b03_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 359680 79380 ) N ;
    - spare_b03_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 371680 79380 ) N ;
    - spare_b03_flop_3 sg13g2_sdfrbpq_1 + PLACED ( 383680 79380 ) N ;
    - spare_b03_tie_lo0 sg13g2_tielo + PLACED ( 347680 75600 ) N ;
    - spare_b03_tie_lo1 sg13g2_tielo + PLACED ( 349680 75600 ) N ;
    - spare_b03_tie_hi0 sg13g2_tiehi + PLACED ( 367680 75600 ) N ;
    - spare_b04_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 447680 79380 ) N ;
    - spare_b04_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 459680 79380 ) N ;
    - spare_b04_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 471680 79380 ) N ;
    - spare_b04_tie_lo0 sg13g2_tielo + PLACED ( 447680 75600 ) N ;
    - spare_b04_tie_lo1 sg13g2_tielo + PLACED ( 449680 75600 ) N ;
    - spare_b04_tie_hi0 sg13g2_tiehi + PLACED ( 467680 75600 ) N ;
    - spare_b05_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 547680 79380 ) N ;
    - spare_b05_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 559680 79380 ) N ;
    - spare_b05_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 571680 79380 ) N ;
    - spare_b05_flop_3 sg13g2_sdfrbpq_1 + PLACED ( 583680 79380 ) N ;
    - spare_b05_tie_lo0 sg13g2_tielo + PLACED ( 547680 75600 ) N ;
    - spare_b05_tie_lo1 sg13g2_tielo + PLACED ( 549680 75600 ) N ;
    - spare_b05_tie_hi0 sg13g2_tiehi + PLACED ( 567680 75600 ) N ;
    - spare_b06_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 647680 79380 ) N ;
    - spare_b06_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 659680 79380 ) N ;
    - spare_b06_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 671680 79380 ) N ;
    - spare_b06_tie_lo0 sg13g2_tielo + PLACED ( 647680 75600 ) N ;
    - spare_b06_tie_lo1 sg13g2_tielo + PLACED ( 649680 75600 ) N ;
    - spare_b06_tie_hi0 sg13g2_tiehi + PLACED ( 667680 75600 ) N ;
    - spare_b07_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 747680 79380 ) N ;
    - spare_b07_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 759680 79380 ) N ;
    - spare_b07_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 771680 79380 ) N ;
    - spare_b07_tie_lo0 sg13g2_tielo + PLACED ( 747680 75600 ) N ;
    - spare_b07_tie_lo1 sg13g2_tielo + PLACED ( 749680 75600 ) N ;
    - spare_b07_tie_hi0 sg13g2_tiehi + PLACED ( 767680 75600 ) N ;
END COMPONENTS
NETS 66 ;
    - _100_ ( _100_ Y ) ( u_capture.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _101_ ( _101_ Y ) ( u_capture.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _102_ ( _102_ Y ) ( u_wipeoff.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _103_ ( _103_ Y ) ( u_wipeoff.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _104_ ( _104_ Y ) ( u_fft.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _105_ ( _105_ Y ) ( u_fft.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _106_ ( _106_ Y ) ( u_detector.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _107_ ( _107_ Y ) ( u_detector.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _108_ ( _108_ Y ) ( u_sequencer.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _109_ ( _109_ Y ) ( u_sequencer.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _110_ ( _110_ Y ) ( u_solver.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _111_ ( _111_ Y ) ( u_solver.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _112_ ( _112_ Y ) ( u_regs.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _113_ ( _113_ Y ) ( u_regs.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _114_ ( _114_ Y ) ( u_axi_slave.state_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _115_ ( _115_ Y ) ( u_axi_slave.state_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - spare_m00_lo0 ( spare_m00_tie_lo0 L_LO ) ( spare_m00_inv_0 A ) ( spare_m00_nand2_1 A ) ( spare_m00_nand2_1 B ) ( spare_m00_nor2_2 A ) ( spare_m00_nor2_2 B ) ( spare_m00_a21oi_3 A1 ) ( spare_m00_a21oi_3 A2 ) ( spare_m00_a21oi_3 B1 ) + USE SIGNAL ;
    - spare_m00_lo1 ( spare_m00_tie_lo1 L_LO ) ( spare_m00_o21ai_4 A1 ) ( spare_m00_o21ai_4 A2 ) ( spare_m00_o21ai_4 B1 ) ( spare_m00_xor2_5 A ) ( spare_m00_xor2_5 B ) ( spare_m00_mux2_6 A0 ) ( spare_m00_mux2_6 A1 ) ( spare_m00_mux2_6 S ) + USE SIGNAL ;
    - spare_m00_lo2 ( spare_m00_tie_lo2 L_LO ) ( spare_m00_buf_7 A ) ( spare_m00_flop_0 D ) ( spare_m00_flop_0 SCD ) ( spare_m00_flop_0 SCE ) ( spare_m00_flop_0 CLK ) + USE SIGNAL ;
    - spare_m00_hi0 ( spare_m00_tie_hi0 L_HI ) ( spare_m00_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_m01_lo0 ( spare_m01_tie_lo0 L_LO ) + USE SIGNAL ;
    - spare_m01_lo1 ( spare_m01_tie_lo1 L_LO ) ( spare_m01_o21ai_4 A1 ) ( spare_m01_o21ai_4 A2 ) ( spare_m01_o21ai_4 B1 ) ( spare_m01_xor2_5 A ) ( spare_m01_xor2_5 B ) ( spare_m01_mux2_6 A0 ) ( spare_m01_mux2_6 A1 ) ( spare_m01_mux2_6 S ) + USE SIGNAL ;
    - spare_m01_lo2 ( spare_m01_tie_lo2 L_LO ) ( spare_m01_buf_7 A ) ( spare_m01_flop_0 D ) ( spare_m01_flop_0 SCD ) ( spare_m01_flop_0 SCE ) ( spare_m01_flop_0 CLK ) + USE SIGNAL ;
    - spare_m01_hi0 ( spare_m01_tie_hi0 L_HI ) ( spare_m01_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_m02_lo0 ( spare_m02_tie_lo0 L_LO ) ( spare_m02_inv_0 A ) ( spare_m02_nand2_1 A ) ( spare_m02_nand2_1 B ) ( spare_m02_nor2_2 A ) ( spare_m02_nor2_2 B ) ( spare_m02_a21oi_3 A1 ) ( spare_m02_a21oi_3 A2 ) ( spare_m02_a21oi_3 B1 ) + USE SIGNAL ;
    - spare_m02_lo1 ( spare_m02_tie_lo1 L_LO ) ( spare_m02_o21ai_4 A1 ) ( spare_m02_o21ai_4 A2 ) ( spare_m02_o21ai_4 B1 ) ( spare_m02_xor2_5 A ) ( spare_m02_xor2_5 B ) ( spare_m02_mux2_6 A0 ) ( spare_m02_mux2_6 A1 ) ( spare_m02_mux2_6 S ) + USE SIGNAL ;
    - spare_m02_lo2 ( spare_m02_tie_lo2 L_LO ) ( spare_m02_buf_7 A ) ( spare_m02_flop_0 D ) ( spare_m02_flop_0 SCD ) ( spare_m02_flop_0 SCE ) ( spare_m02_flop_0 CLK ) + USE SIGNAL ;
    - spare_m02_hi0 ( spare_m02_tie_hi0 L_HI ) ( spare_m02_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_m03_lo0 ( spare_m03_tie_lo0 L_LO ) ( spare_m03_inv_0 A ) ( spare_m03_nand2_1 A ) ( spare_m03_nand2_1 B ) ( spare_m03_nor2_2 A ) ( spare_m03_nor2_2 B ) ( spare_m03_a21oi_3 A1 ) ( spare_m03_a21oi_3 A2 ) ( spare_m03_a21oi_3 B1 ) + USE SIGNAL ;
    - spare_m03_lo1 ( spare_m03_tie_lo1 L_LO ) ( spare_m03_o21ai_4 A1 ) ( spare_m03_o21ai_4 A2 ) ( spare_m03_o21ai_4 B1 ) ( spare_m03_xor2_5 A ) ( spare_m03_xor2_5 B ) ( spare_m03_mux2_6 A0 ) ( spare_m03_mux2_6 A1 ) ( spare_m03_mux2_6 S ) + USE SIGNAL ;
    - spare_m03_lo2 ( spare_m03_tie_lo2 L_LO ) ( spare_m03_buf_7 A ) ( spare_m03_flop_0 D ) ( spare_m03_flop_0 SCD ) ( spare_m03_flop_0 SCE ) ( spare_m03_flop_0 CLK ) + USE SIGNAL ;
    - spare_m03_hi0 ( spare_m03_tie_hi0 L_HI ) ( spare_m03_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_m04_lo0 ( spare_m04_tie_lo0 L_LO ) ( spare_m04_inv_0 A ) ( spare_m04_nand2_1 A ) ( spare_m04_nand2_1 B ) ( spare_m04_nor2_2 A ) ( spare_m04_nor2_2 B ) ( spare_m04_a21oi_3 A1 ) ( spare_m04_a21oi_3 A2 ) ( spare_m04_a21oi_3 B1 ) + USE SIGNAL ;
    - spare_m04_lo1 ( spare_m04_tie_lo1 L_LO ) ( spare_m04_o21ai_4 A1 ) ( spare_m04_o21ai_4 A2 ) ( spare_m04_o21ai_4 B1 ) ( spare_m04_xor2_5 A ) ( spare_m04_xor2_5 B ) ( spare_m04_mux2_6 A0 ) ( spare_m04_mux2_6 A1 ) ( spare_m04_mux2_6 S ) + USE SIGNAL ;
    - spare_m04_lo2 ( spare_m04_tie_lo2 L_LO ) ( spare_m04_buf_7 A ) ( spare_m04_flop_0 D ) ( spare_m04_flop_0 SCD ) ( spare_m04_flop_0 SCE ) ( spare_m04_flop_0 CLK ) + USE SIGNAL ;
    - spare_m04_hi0 ( spare_m04_tie_hi0 L_HI ) ( spare_m04_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_b00_lo0 ( spare_b00_tie_lo0 L_LO ) ( spare_b00_flop_0 D ) ( spare_b00_flop_0 SCD ) ( spare_b00_flop_0 SCE ) ( spare_b00_flop_0 CLK ) ( spare_b00_flop_1 D ) ( spare_b00_flop_1 SCD ) ( spare_b00_flop_1 SCE ) ( spare_b00_flop_1 CLK ) + USE SIGNAL ;
    - spare_b00_lo1 ( spare_b00_tie_lo1 L_LO ) ( spare_b00_flop_2 D ) ( spare_b00_flop_2 SCD ) ( spare_b00_flop_2 SCE ) ( spare_b00_flop_2 CLK ) + USE SIGNAL ;
    - spare_b00_hi0 ( spare_b00_tie_hi0 L_HI ) ( spare_b00_flop_0 RESET_B ) ( spare_b00_flop_1 RESET_B ) ( spare_b00_flop_2 RESET_B ) + USE SIGNAL ;
    - spare_b01_lo0 ( spare_b01_tie_lo0 L_LO ) ( spare_b01_flop_0 D ) ( spare_b01_flop_0 SCD ) ( spare_b01_flop_0 SCE ) ( spare_b01_flop_0 CLK ) ( spare_b01_flop_1 D ) ( spare_b01_flop_1 SCD ) ( spare_b01_flop_1 SCE ) ( spare_b01_flop_1 CLK ) + USE SIGNAL ;
    - spare_b01_lo1 ( spare_b01_tie_lo1 L_LO ) ( spare_b01_flop_2 D ) ( spare_b01_flop_2 SCD ) ( spare_b01_flop_2 SCE ) ( spare_b01_flop_2 CLK ) ( spare_b01_flop_3 D ) ( spare_b01_flop_3 SCD ) ( spare_b01_flop_3 SCE ) ( spare_b01_flop_3 CLK ) + USE SIGNAL ;
    - spare_b01_hi0 ( spare_b01_tie_hi0 L_HI ) ( spare_b01_flop_0 RESET_B ) ( spare_b01_flop_1 RESET_B ) ( spare_b01_flop_2 RESET_B ) ( spare_b01_flop_3 RESET_B ) + USE SIGNAL ;
    - spare_b02_lo0 ( spare_b02_tie_lo0 L_LO ) ( spare_b02_flop_0 D ) ( spare_b02_flop_0 SCD ) ( spare_b02_flop_0 SCE ) ( spare_b02_flop_0 CLK ) ( spare_b02_flop_1 D ) ( spare_b02_flop_1 SCD ) ( spare_b02_flop_1 SCE ) ( spare_b02_flop_1 CLK ) + USE SIGNAL ;
    - spare_b02_lo1 ( spare_b02_tie_lo1 L_LO ) ( spare_b02_flop_2 D ) ( spare_b02_flop_2 SCD ) ( spare_b02_flop_2 SCE ) ( spare_b02_flop_2 CLK ) + USE SIGNAL ;
    - spare_b02_hi0 ( spare_b02_tie_hi0 L_HI ) ( spare_b02_flop_0 RESET_B ) ( spare_b02_flop_1 RESET_B ) ( spare_b02_flop_2 RESET_B ) + USE SIGNAL ;
    - spare_b03_lo0 ( spare_b03_tie_lo0 L_LO ) ( spare_b03_flop_0 D ) ( spare_b03_flop_0 SCD ) ( spare_b03_flop_0 SCE ) ( spare_b03_flop_0 CLK ) ( spare_b03_flop_1 D ) ( spare_b03_flop_1 SCD ) ( spare_b03_flop_1 SCE ) ( spare_b03_flop_1 CLK ) + USE SIGNAL ;
    - spare_b03_lo1 ( spare_b03_tie_lo1 L_LO ) ( spare_b03_flop_2 D ) ( spare_b03_flop_2 SCD ) ( spare_b03_flop_2 SCE ) ( spare_b03_flop_2 CLK ) ( spare_b03_flop_3 D ) ( spare_b03_flop_3 SCD ) ( spare_b03_flop_3 SCE ) ( spare_b03_flop_3 CLK ) + USE SIGNAL ;
    - spare_b03_hi0 ( spare_b03_tie_hi0 L_HI ) ( spare_b03_flop_0 RESET_B ) ( spare_b03_flop_1 RESET_B ) ( spare_b03_flop_2 RESET_B ) ( spare_b03_flop_3 RESET_B ) + USE SIGNAL ;
    - spare_b04_lo0 ( spare_b04_tie_lo0 L_LO ) ( spare_b04_flop_0 D ) ( spare_b04_flop_0 SCD ) ( spare_b04_flop_0 SCE ) ( spare_b04_flop_0 CLK ) ( spare_b04_flop_1 D ) ( spare_b04_flop_1 SCD ) ( spare_b04_flop_1 SCE ) ( spare_b04_flop_1 CLK ) + USE SIGNAL ;
    - spare_b04_lo1 ( spare_b04_tie_lo1 L_LO ) ( spare_b04_flop_2 D ) ( spare_b04_flop_2 SCD ) ( spare_b04_flop_2 SCE ) ( spare_b04_flop_2 CLK ) + USE SIGNAL ;
    - spare_b04_hi0 ( spare_b04_tie_hi0 L_HI ) ( spare_b04_flop_0 RESET_B ) ( spare_b04_flop_1 RESET_B ) ( spare_b04_flop_2 RESET_B ) + USE SIGNAL ;
    - spare_b05_lo0 ( spare_b05_tie_lo0 L_LO ) ( spare_b05_flop_0 D ) ( spare_b05_flop_0 SCD ) ( spare_b05_flop_0 SCE ) ( spare_b05_flop_0 CLK ) ( spare_b05_flop_1 D ) ( spare_b05_flop_1 SCD ) ( spare_b05_flop_1 SCE ) ( spare_b05_flop_1 CLK ) + USE SIGNAL ;
    - spare_b05_lo1 ( spare_b05_tie_lo1 L_LO ) ( spare_b05_flop_2 D ) ( spare_b05_flop_2 SCD ) ( spare_b05_flop_2 SCE ) ( spare_b05_flop_2 CLK ) ( spare_b05_flop_3 D ) ( spare_b05_flop_3 SCD ) ( spare_b05_flop_3 SCE ) ( spare_b05_flop_3 CLK ) + USE SIGNAL ;
    - spare_b05_hi0 ( spare_b05_tie_hi0 L_HI ) ( spare_b05_flop_0 RESET_B ) ( spare_b05_flop_1 RESET_B ) ( spare_b05_flop_2 RESET_B ) ( spare_b05_flop_3 RESET_B ) + USE SIGNAL ;
    - spare_b06_lo0 ( spare_b06_tie_lo0 L_LO ) ( spare_b06_flop_0 D ) ( spare_b06_flop_0 SCD ) ( spare_b06_flop_0 SCE ) ( spare_b06_flop_0 CLK ) ( spare_b06_flop_1 D ) ( spare_b06_flop_1 SCD ) ( spare_b06_flop_1 SCE ) ( spare_b06_flop_1 CLK ) + USE SIGNAL ;
    - spare_b06_lo1 ( spare_b06_tie_lo1 L_LO ) ( spare_b06_flop_2 D ) ( spare_b06_flop_2 SCD ) ( spare_b06_flop_2 SCE ) ( spare_b06_flop_2 CLK ) + USE SIGNAL ;
    - spare_b06_hi0 ( spare_b06_tie_hi0 L_HI ) ( spare_b06_flop_0 RESET_B ) ( spare_b06_flop_1 RESET_B ) ( spare_b06_flop_2 RESET_B ) + USE SIGNAL ;
    - spare_b07_lo0 ( spare_b07_tie_lo0 L_LO ) ( spare_b07_flop_0 D ) ( spare_b07_flop_0 SCD ) ( spare_b07_flop_0 SCE ) ( spare_b07_flop_0 CLK ) ( spare_b07_flop_1 D ) ( spare_b07_flop_1 SCD ) ( spare_b07_flop_1 SCE ) ( spare_b07_flop_1 CLK ) + USE SIGNAL ;
    - spare_b07_lo1 ( spare_b07_tie_lo1 L_LO ) ( spare_b07_flop_2 D ) ( spare_b07_flop_2 SCD ) ( spare_b07_flop_2 SCE ) ( spare_b07_flop_2 CLK ) + USE SIGNAL ;
    - spare_b07_hi0 ( spare_b07_tie_hi0 L_HI ) ( spare_b07_flop_0 RESET_B ) ( spare_b07_flop_1 RESET_B ) ( spare_b07_flop_2 RESET_B ) + USE SIGNAL ;
    - u_fft_state_0 ( spare_m01_inv_0 A ) ( u_fft.state_reg\[0\]$_DFF_P_ Q ) ( spare_m01_nand2_1 A ) + USE SIGNAL ;
    - u_fft_state_1 ( spare_m01_nand2_1 B ) ( u_fft.state_reg\[1\]$_DFF_P_ Q ) ( spare_m01_a21oi_3 A1 ) + USE SIGNAL ;
    - eco_state_0_n ( spare_m01_inv_0 Y ) ( spare_m01_nor2_2 A ) + USE SIGNAL ;
    - eco_both ( spare_m01_nand2_1 Y ) ( spare_m01_a21oi_3 A2 ) + USE SIGNAL ;
    - eco_neither ( spare_m01_nor2_2 Y ) ( spare_m01_a21oi_3 B1 ) + USE SIGNAL ;
    - eco_fix ( spare_m01_a21oi_3 Y ) ( _104_ A ) + USE SIGNAL ;
END NETS
END DESIGN
