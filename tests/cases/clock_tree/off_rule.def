VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 880000 240000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 1791 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 1791 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 1791 BY 1 STEP 480 0 ;
TRACKS X 480 DO 1833 STEP 480 LAYER Metal1 ;
TRACKS Y 480 DO 499 STEP 480 LAYER Metal1 ;
TRACKS X 420 DO 2095 STEP 420 LAYER Metal2 ;
TRACKS Y 420 DO 571 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 1833 STEP 480 LAYER Metal3 ;
TRACKS Y 480 DO 499 STEP 480 LAYER Metal3 ;
TRACKS X 420 DO 2095 STEP 420 LAYER Metal4 ;
TRACKS Y 420 DO 571 STEP 420 LAYER Metal4 ;
TRACKS X 3480 DO 252 STEP 3480 LAYER Metal5 ;
TRACKS Y 480 DO 499 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 385 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 105 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 220 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 60 STEP 4000 LAYER TopMetal2 ;
GCELLGRID X 0 DO 139 STEP 6300 ;
GCELLGRID Y 0 DO 38 STEP 6300 ;
NONDEFAULTRULES 1 ;
    - trunk_rule
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 19 ;
    - r_a0 sg13g2_dfrbpq_1 + PLACED ( 399840 120960 ) FS ;
    - r_a1 sg13g2_dfrbpq_1 + PLACED ( 480000 120960 ) FS ;
    - r_e0 sg13g2_dfrbpq_1 + PLACED ( 649920 41580 ) N ;
    - r_e1 sg13g2_dfrbpq_1 + PLACED ( 680160 41580 ) N ;
    - r_e2 sg13g2_dfrbpq_1 + PLACED ( 709920 41580 ) N ;
    - r_e3 sg13g2_dfrbpq_1 + PLACED ( 800160 41580 ) N ;
    - r_w0 sg13g2_dfrbpq_1 + PLACED ( 99840 41580 ) N ;
    - r_w1 sg13g2_dfrbpq_1 + PLACED ( 130080 41580 ) N ;
    - r_w2 sg13g2_dfrbpq_1 + PLACED ( 159840 41580 ) N ;
    - r_w3 sg13g2_dfrbpq_1 + PLACED ( 190080 41580 ) N ;
    - u_axi_root sg13g2_buf_4 + PLACED ( 440160 98280 ) FS ;
    - u_branch_east sg13g2_buf_4 + PLACED ( 699840 60480 ) FS ;
    - u_branch_west sg13g2_buf_4 + PLACED ( 150240 60480 ) FS ;
    - u_delay_0 sg13g2_buf_1 + PLACED ( 720000 90720 ) FS ;
    - u_mix sg13g2_xor2_1 + PLACED ( 600000 41580 ) N ;
    - u_out sg13g2_buf_2 + PLACED ( 829920 41580 ) N ;
    - u_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40000 150000 ) N ;
    - u_trunk_0 sg13g2_buf_8 + PLACED ( 30240 60480 ) FS ;
    - u_trunk_1 sg13g2_buf_8 + PLACED ( 440160 60480 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 45600 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100380 360 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 842100 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 170100 360 ) N ;
    - s_axi_aclk + NET s_axi_aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 443100 360 ) N ;
END PINS
NETS 22 ;
    - a0 ( r_a1 D ) ( r_a0 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 480480 121920 ) ( * 122880 )
      NEW Metal3 ( 412440 121920 ) ( 480480 * )
      NEW Metal1 ( 412440 121920 ) Via1_YY
      NEW Metal2 ( 412440 121920 ) Via2_YX
      NEW Metal2 ( 480480 121920 ) Via2_YX
      NEW Metal1 ( 480480 122880 ) Via1_YY
      NEW Metal2 ( 412440 121920 ) RECT ( -100 -570 100 0 )  ;
    - a1 ( u_mix A ) ( r_a1 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 492660 42720 ) ( * 121920 )
      NEW Metal2 ( 600600 42720 ) ( * 43200 )
      NEW Metal3 ( 492660 42720 ) ( 600600 * )
      NEW Metal2 ( 492660 42720 ) Via2_YX
      NEW Metal1 ( 492660 121920 ) Via1_YY
      NEW Metal2 ( 600600 42720 ) Via2_YX
      NEW Metal1 ( 600600 43200 ) Via1_XY ;
    - axi_leaf ( u_axi_root X ) ( r_a1 CLK ) ( r_a0 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 441000 100320 ) ( * 123360 )
      NEW Metal2 ( 406560 123120 ) ( * 123360 )
      NEW Metal3 ( 406560 123360 ) ( 441000 * )
      NEW Metal2 ( 486780 123120 ) ( * 123360 )
      NEW Metal3 ( 441000 123360 ) ( 486780 * )
      NEW Metal1 ( 441000 100320 ) Via1_YY
      NEW Metal2 ( 441000 123360 ) Via2_YX
      NEW Metal2 ( 406560 123360 ) Via2_YX
      NEW Metal1 ( 406560 123120 ) Via1_XY
      NEW Metal2 ( 486780 123360 ) Via2_YX
      NEW Metal1 ( 486780 123120 ) Via1_XY
      NEW Metal2 ( 406560 123360 ) RECT ( -100 0 100 335 ) 
      NEW Metal2 ( 486780 123360 ) RECT ( -100 0 100 335 )  ;
    - clk ( PIN clk ) ( u_trunk_0 A ) + USE SIGNAL + NONDEFAULTRULE trunk_rule
      + ROUTED Metal3 ( 420 45600 0 ) ( 31080 * 200 )
      NEW Metal2 ( 31080 45600 200 ) ( * 60960 200 )
      NEW Metal2 TAPER ( 31080 60960 ) ( * 62400 )
      NEW Metal2 ( 31080 45600 ) Via2_YX
      NEW Metal1 TAPER ( 31080 62400 ) Via1_XY ;
    - data_in ( PIN data_in ) ( r_w0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 100380 480 0 ) ( * 31500 )
      NEW Metal2 ( 100380 31500 ) ( 100800 * )
      NEW Metal2 ( 100800 31500 ) ( * 42720 )
      NEW Metal2 ( 100170 42720 ) ( 100800 * )
      NEW Metal1 ( 100170 42720 ) Via1_XY ;
    - data_out ( PIN data_out ) ( u_out X ) + USE SIGNAL
      + ROUTED Metal2 ( 842100 480 0 ) ( * 960 )
      NEW Metal3 ( 830760 960 ) ( 842100 * )
      NEW Metal2 ( 830760 960 ) ( * 43200 )
      NEW Metal2 ( 842100 960 ) Via2_YX
      NEW Metal2 ( 830760 960 ) Via2_YX
      NEW Metal1 ( 830760 43200 ) Via1_XY ;
    - e0 ( r_e1 D ) ( r_e0 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 662340 42720 ) ( 680610 * )
      NEW Metal1 ( 680610 42720 ) Via1_XY
      NEW Metal2 ( 680610 42720 ) Via2_YX
      NEW Metal1 ( 662340 42720 ) Via1_XY
      NEW Metal2 ( 662340 42720 ) Via2_YX
      NEW Metal2 ( 680610 42720 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 662340 42720 ) RECT ( -100 -570 100 0 )  ;
    - e0_d ( u_mix X ) ( r_e0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 603540 42720 ) ( * 44160 )
      NEW Metal3 ( 603540 42720 ) ( 650370 * )
      NEW Metal2 ( 603540 42720 ) Via2_YX
      NEW Metal1 ( 603540 44160 ) Via1_YY
      NEW Metal1 ( 650370 42720 ) Via1_XY
      NEW Metal2 ( 650370 42720 ) Via2_YX
      NEW Metal2 ( 650370 42720 ) RECT ( -100 -570 100 0 )  ;
    - e1 ( r_e2 D ) ( r_e1 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 710220 42240 ) ( * 42720 )
      NEW Metal3 ( 692580 42240 ) ( 710220 * )
      NEW Metal2 ( 710220 42240 ) Via2_YX
      NEW Metal1 ( 710220 42720 ) Via1_XY
      NEW Metal1 ( 692580 42240 ) Via1_XY
      NEW Metal2 ( 692580 42240 ) Via2_YX
      NEW Metal2 ( 692580 42240 ) RECT ( -100 -570 100 0 )  ;
    - e2 ( r_e3 D ) ( r_e2 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 800520 42240 ) ( * 42720 )
      NEW Metal3 ( 722400 42240 ) ( 800520 * )
      NEW Metal1 ( 722400 42240 ) Via1_XY
      NEW Metal2 ( 722400 42240 ) Via2_YX
      NEW Metal2 ( 800520 42240 ) Via2_YX
      NEW Metal1 ( 800520 42720 ) Via1_XY
      NEW Metal2 ( 722400 42240 ) RECT ( -100 -570 100 0 )  ;
    - e3 ( u_out A ) ( r_e3 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 812700 42720 ) ( * 43200 )
      NEW Metal3 ( 812700 43200 ) ( 832020 * )
      NEW Metal2 ( 812700 43200 ) Via2_YX
      NEW Metal1 ( 812700 42720 ) Via1_YY
      NEW Metal1 ( 832020 43200 ) Via1_XY
      NEW Metal2 ( 832020 43200 ) Via2_YX
      NEW Metal2 ( 832020 43200 ) RECT ( -100 -570 100 0 )  ;
    - leaf_east ( u_ram A_CLK ) ( u_ram A_BIST_CLK ) ( u_delay_0 A ) ( u_branch_east X ) ( r_e2 CLK ) ( r_e1 CLK ) ( r_e0 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 701820 61920 ) ( * 69600 )
      NEW Metal3 ( 701820 69600 ) ( 720300 * )
      NEW Metal2 ( 716520 43200 ) ( * 43680 )
      NEW Metal3 ( 701820 43680 ) ( 716520 * )
      NEW Metal2 ( 701820 43680 ) ( * 61920 )
      NEW Metal2 ( 720300 69600 ) ( * 92400 )
      NEW Metal2 ( 426530 149280 ) ( * 150130 0 )
      NEW Metal2 ( 426530 149280 ) ( 426720 * )
      NEW Metal2 ( 425040 149280 ) ( * 150130 0 )
      NEW Metal2 ( 425040 149280 ) ( 426530 * )
      NEW Metal2 ( 426720 43200 ) ( * 149280 )
      NEW Metal3 ( 656460 43200 ) ( 686700 * )
      NEW Metal3 ( 686700 43200 ) ( * 43680 )
      NEW Metal3 ( 426720 43200 ) ( 656460 * )
      NEW Metal3 ( 686700 43680 ) ( 701820 * )
      NEW Metal1 ( 720300 92400 ) Via1_YY
      NEW Metal1 ( 701820 61920 ) Via1_YY
      NEW Metal2 ( 701820 69600 ) Via2_YX
      NEW Metal2 ( 720300 69600 ) Via2_YX
      NEW Metal1 ( 716520 43200 ) Via1_XY
      NEW Metal2 ( 716520 43680 ) Via2_YX
      NEW Metal2 ( 701820 43680 ) Via2_YX
      NEW Metal2 ( 426720 43200 ) Via2_YX
      NEW Metal1 ( 656460 43200 ) Via1_YY
      NEW Metal2 ( 656460 43200 ) Via2_YX
      NEW Metal1 ( 686700 43200 ) Via1_YY
      NEW Metal2 ( 686700 43200 ) Via2_YX
      NEW Metal2 ( 656460 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 686700 43200 ) RECT ( -100 -570 100 0 )  ;
    - leaf_late ( u_delay_0 X ) ( r_e3 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 721560 43680 ) ( * 91680 )
      NEW Metal2 ( 806820 43200 ) ( * 43680 )
      NEW Metal3 ( 721560 43680 ) ( 806820 * )
      NEW Metal1 ( 721560 91680 ) Via1_YY
      NEW Metal2 ( 721560 43680 ) Via2_YX
      NEW Metal2 ( 806820 43680 ) Via2_YX
      NEW Metal1 ( 806820 43200 ) Via1_XY ;
    - leaf_west ( u_branch_west X ) ( r_w3 CLK ) ( r_w2 CLK ) ( r_w1 CLK ) ( r_w0 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 106680 43200 ) ( * 43680 )
      NEW Metal3 ( 166320 43200 ) ( 196560 * )
      NEW Metal3 ( 163800 43200 ) ( 166320 * )
      NEW Metal2 ( 136920 43200 ) ( * 43680 )
      NEW Metal3 ( 163800 42240 ) ( * 43200 )
      NEW Metal3 ( 136920 42240 ) ( 163800 * )
      NEW Metal2 ( 136920 42240 ) ( * 43200 )
      NEW Metal2 ( 151200 42240 ) ( * 61440 )
      NEW Metal3 ( 106680 43680 ) ( 136920 * )
      NEW Metal2 ( 106680 43680 ) Via2_YX
      NEW Metal1 ( 106680 43200 ) Via1_XY
      NEW Metal1 ( 166320 43200 ) Via1_YY
      NEW Metal2 ( 166320 43200 ) Via2_YX
      NEW Metal1 ( 196560 43200 ) Via1_YY
      NEW Metal2 ( 196560 43200 ) Via2_YX
      NEW Metal1 ( 136920 43200 ) Via1_XY
      NEW Metal2 ( 136920 43680 ) Via2_YX
      NEW Metal2 ( 136920 42240 ) Via2_YX
      NEW Metal1 ( 151200 61440 ) Via1_YY
      NEW Metal2 ( 151200 42240 ) Via2_YX
      NEW Metal2 ( 166320 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 196560 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal3 ( 151200 42240 ) RECT ( -575 -100 0 100 )  ;
    - rst_n ( PIN rst_n ) ( r_w3 RESET_B ) ( r_w2 RESET_B ) ( r_w1 RESET_B ) ( r_w0 RESET_B ) ( r_e3 RESET_B ) ( r_e2 RESET_B )
      ( r_e1 RESET_B ) ( r_e0 RESET_B ) ( r_a1 RESET_B ) ( r_a0 RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 192360 43200 ) ( * 43680 )
      NEW Metal2 ( 170100 480 0 ) ( * 43680 )
      NEW Metal3 ( 712320 42720 ) ( * 43200 )
      NEW Metal3 ( 132300 43200 ) ( 162120 * )
      NEW Metal3 ( 162120 43200 ) ( * 43680 )
      NEW Metal3 ( 102060 43200 ) ( 132300 * )
      NEW Metal3 ( 162120 43680 ) ( 192360 * )
      NEW Metal3 ( 192360 43680 ) ( 207900 * )
      NEW Metal3 ( 207900 43200 ) ( * 43680 )
      NEW Metal3 ( 207900 43200 ) ( 402360 * )
      NEW Metal2 ( 402360 43200 ) ( * 122880 )
      NEW Metal3 ( 402360 122880 ) ( 482580 * )
      NEW Metal2 ( 682500 43200 ) ( * 43680 )
      NEW Metal3 ( 652260 43680 ) ( 682500 * )
      NEW Metal2 ( 682500 42720 ) ( * 43200 )
      NEW Metal3 ( 682500 42720 ) ( 712320 * )
      NEW Metal3 ( 482580 122880 ) ( 652260 * )
      NEW Metal2 ( 652260 43200 ) ( * 122880 )
      NEW Metal3 ( 712320 43200 ) ( 802620 * )
      NEW Metal1 ( 102060 43200 ) Via1_XY
      NEW Metal2 ( 102060 43200 ) Via2_YX
      NEW Metal1 ( 192360 43200 ) Via1_XY
      NEW Metal2 ( 192360 43680 ) Via2_YX
      NEW Metal2 ( 170100 43680 ) Via2_YX
      NEW Metal1 ( 712320 43200 ) Via1_XY
      NEW Metal2 ( 712320 43200 ) Via2_YX
      NEW Metal1 ( 802620 43200 ) Via1_XY
      NEW Metal2 ( 802620 43200 ) Via2_YX
      NEW Metal1 ( 132300 43200 ) Via1_XY
      NEW Metal2 ( 132300 43200 ) Via2_YX
      NEW Metal1 ( 162120 43200 ) Via1_XY
      NEW Metal2 ( 162120 43200 ) Via2_YX
      NEW Metal2 ( 402360 43200 ) Via2_YX
      NEW Metal1 ( 402360 122880 ) Via1_XY
      NEW Metal2 ( 402360 122880 ) Via2_YX
      NEW Metal1 ( 482580 122880 ) Via1_XY
      NEW Metal2 ( 482580 122880 ) Via2_YX
      NEW Metal1 ( 652260 43200 ) Via1_XY
      NEW Metal1 ( 682500 43200 ) Via1_XY
      NEW Metal2 ( 682500 43680 ) Via2_YX
      NEW Metal2 ( 652260 43680 ) Via2_YX
      NEW Metal2 ( 682500 42720 ) Via2_YX
      NEW Metal2 ( 652260 122880 ) Via2_YX
      NEW Metal2 ( 102060 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal3 ( 170100 43680 ) RECT ( -575 -100 0 100 ) 
      NEW Metal2 ( 712320 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 802620 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 132300 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 162120 43200 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 402360 122880 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 482580 122880 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 652260 43680 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 682500 42720 ) RECT ( -100 -240 100 0 )  ;
    - s_axi_aclk ( PIN s_axi_aclk ) ( u_axi_root A ) + USE SIGNAL
      + ROUTED Metal2 ( 443100 480 0 ) ( * 100320 )
      NEW Metal1 ( 443100 100320 ) Via1_XY ;
    - trunk_1 ( u_trunk_1 A ) ( u_trunk_0 X ) + USE SIGNAL + NONDEFAULTRULE trunk_rule
      + ROUTED Metal2 TAPER ( 441000 60960 ) ( * 62400 )
      NEW Metal3 ( 75600 60960 200 ) ( * 61440 200 )
      NEW Metal3 ( 35700 61440 200 ) ( 75600 * 200 )
      NEW Metal3 TAPER ( 75600 60960 ) ( 441000 * )
      NEW Metal2 ( 441000 60960 ) Via2_YX
      NEW Metal1 TAPER ( 441000 62400 ) Via1_XY
      NEW Metal1 TAPER ( 35700 61440 ) Via1_YY
      NEW Metal2 TAPER ( 35700 61440 ) Via2_YX
      NEW Metal2 TAPER ( 35700 61440 ) RECT ( -100 -570 100 0 )  ;
    - trunk_2 ( u_trunk_1 X ) ( u_branch_west A ) ( u_branch_east A ) + USE SIGNAL + NONDEFAULTRULE trunk_rule
      + ROUTED Metal2 TAPER ( 445620 60000 ) ( * 61440 )
      NEW Metal2 TAPER ( 445620 61440 ) ( * 62400 )
      NEW Metal2 ( 702660 60000 200 ) ( * 60960 200 )
      NEW Metal2 TAPER ( 702660 60960 ) ( * 62400 )
      NEW Metal3 ( 153300 62400 200 ) ( 445620 * 200 )
      NEW Metal3 ( 445620 60000 200 ) ( 702660 * 200 )
      NEW Metal1 TAPER ( 445620 61440 ) Via1_YY
      NEW Metal2 ( 445620 60000 ) Via2_YX
      NEW Metal2 TAPER ( 445620 62400 ) Via2_YX
      NEW Metal2 ( 702660 60000 ) Via2_YX
      NEW Metal1 TAPER ( 702660 62400 ) Via1_XY
      NEW Metal1 TAPER ( 153300 62400 ) Via1_XY
      NEW Metal2 TAPER ( 153300 62400 ) Via2_YX
      NEW Metal2 TAPER ( 153300 62400 ) RECT ( -100 -570 100 0 )  ;
    - w0 ( r_w1 D ) ( r_w0 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 112350 42720 ) ( 130410 * )
      NEW Metal1 ( 112350 42720 ) Via1_YY
      NEW Metal2 ( 112350 42720 ) Via2_YX
      NEW Metal1 ( 130410 42720 ) Via1_XY
      NEW Metal2 ( 130410 42720 ) Via2_YX
      NEW Metal2 ( 112350 42720 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 130410 42720 ) RECT ( -100 -570 100 0 )  ;
    - w1 ( r_w2 D ) ( r_w1 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 142590 42720 ) ( 160230 * )
      NEW Metal1 ( 160230 42720 ) Via1_XY
      NEW Metal2 ( 160230 42720 ) Via2_YX
      NEW Metal1 ( 142590 42720 ) Via1_YY
      NEW Metal2 ( 142590 42720 ) Via2_YX
      NEW Metal2 ( 160230 42720 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 142590 42720 ) RECT ( -100 -570 100 0 )  ;
    - w2 ( r_w3 D ) ( r_w2 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 172200 42720 ) ( 190470 * )
      NEW Metal2 ( 172200 42240 ) ( * 42720 )
      NEW Metal1 ( 190470 42720 ) Via1_XY
      NEW Metal2 ( 190470 42720 ) Via2_YX
      NEW Metal2 ( 172200 42720 ) Via2_YX
      NEW Metal1 ( 172200 42240 ) Via1_YY
      NEW Metal2 ( 190470 42720 ) RECT ( -100 -570 100 0 )  ;
    - w3 ( u_mix B ) ( r_w3 Q ) ( r_a0 D ) + USE SIGNAL
      + ROUTED Metal3 ( 403200 42240 ) ( * 43680 )
      NEW Metal3 ( 202440 42240 ) ( 403200 * )
      NEW Metal2 ( 400260 42240 ) ( * 122880 )
      NEW Metal2 ( 601860 43200 ) ( * 43680 )
      NEW Metal3 ( 403200 43680 ) ( 601860 * )
      NEW Metal1 ( 202440 42240 ) Via1_YY
      NEW Metal2 ( 202440 42240 ) Via2_YX
      NEW Metal2 ( 400260 42240 ) Via2_YX
      NEW Metal1 ( 400260 122880 ) Via1_XY
      NEW Metal2 ( 601860 43680 ) Via2_YX
      NEW Metal1 ( 601860 43200 ) Via1_XY
      NEW Metal2 ( 202440 42240 ) RECT ( -100 -570 100 0 ) 
      NEW Metal3 ( 400260 42240 ) RECT ( -575 -100 0 100 )  ;
END NETS
END DESIGN
