# The same nets after an ECO that routed two clock leaf nets again and renamed a gate output net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_wires_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3160000 1977000 ) ;
NETS 5 ;
    - clknet_leaf_4__000777_ ( clkbuf_leaf_4__000777_ X ) ( u_scanout.g_pack\[0\].low\[16\]$_DFF_P_ CLK ) ( u_scanout.g_pack\[0\].low\[12\]$_DFF_P_ CLK ) ( u_scanout.g_pack\[0\].low\[21\]$_DFF_P_ CLK ) ( u_scanout.g_pack\[0\].low\[2\]$_DFF_P_ CLK ) ( u_scanout.g_pack\[0\].low\[10\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 3117240 48300 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 3117240 48300 ) ( 3123840 * )
      NEW Metal3 ( 3115200 48300 ) ( 3117240 * )
      NEW Metal3 ( 3104160 48300 ) ( 3115200 * )
      NEW Metal3 ( 3115680 27300 ) ( 3127200 * )
      NEW Metal2 ( 3127200 27300 ) ( * 28140 )
      NEW Metal2 ( 3123840 48300 ) ( * 65940 )
      NEW Metal2 ( 3115680 27300 ) ( * 40320 )
      NEW Metal2 ( 3115680 24780 ) ( * 27300 )
      NEW Metal2 ( 3115200 48300 ) ( * 50820 )
      NEW Metal2 ( 3115200 40320 ) ( * 48300 )
      NEW Metal2 ( 3104160 47460 ) ( * 48300 )
      NEW Metal2 ( 3115200 40320 ) ( 3115680 * )
      NEW Metal2 ( 3115200 24780 ) ( 3115680 * )
      NEW Metal2 ( 3123840 48300 ) Via2_YX
      NEW Metal2 ( 3117240 48300 ) Via2_YX
      NEW Metal2 ( 3115200 48300 ) Via2_YX
      NEW Metal2 ( 3104160 48300 ) Via2_YX
      NEW Metal2 ( 3127200 27300 ) Via2_YX
      NEW Metal2 ( 3115680 27300 ) Via2_YX
      NEW Metal1 ( 3123840 65940 ) Via1_XY
      NEW Metal1 ( 3115200 50820 ) Via1_XY
      NEW Metal1 ( 3117240 48300 ) Via1_YY
      NEW Metal1 ( 3104160 47460 ) Via1_XY
      NEW Metal1 ( 3127200 28140 ) Via1_XY
      NEW Metal1 ( 3115200 24780 ) Via1_XY ;
    - clknet_leaf_7__000767_ ( clkbuf_leaf_7__000767_ X ) ( u_scanout.out_data\[9\]$_DFF_P_ CLK ) ( u_scanout.out_data\[16\]$_DFF_P_ CLK ) ( u_scanout.out_data\[25\]$_DFF_P_ CLK ) ( u_scanout.out_data\[13\]$_DFF_P_ CLK ) ( u_scanout.out_data\[28\]$_DFF_P_ CLK ) ( u_scanout.out_data\[12\]$_DFF_P_ CLK )
      ( u_scanout.out_data\[21\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 3134880 85260 ) RECT ( -100 45 100 565 ) 
      NEW Metal2 ( 3131520 54600 ) RECT ( -210 100 -100 145 ) 
      NEW Metal2 ( 3131520 54600 ) RECT ( -210 -145 -100 -100 ) 
      NEW Metal3 ( 3131520 85260 ) ( 3134880 * )
      NEW Metal3 ( 3128640 76440 ) ( 3131520 * )
      NEW Metal3 ( 3131520 56700 ) ( 3133440 * )
      NEW Metal3 ( 3128640 56700 ) ( 3131520 * )
      NEW Metal3 ( 3131520 42420 ) ( 3134400 * )
      NEW Metal2 ( 3134400 35700 ) ( * 42420 )
      NEW Metal2 ( 3133440 56700 ) ( * 58380 )
      NEW Metal2 ( 3131520 81060 ) ( * 85260 )
      NEW Metal2 ( 3131520 76440 ) ( * 81060 )
      NEW Metal2 ( 3131520 54600 ) ( * 56700 )
      NEW Metal2 ( 3131520 50820 ) ( * 54600 )
      NEW Metal2 ( 3131520 47460 ) ( * 50820 )
      NEW Metal2 ( 3131520 42420 ) ( * 47460 )
      NEW Metal2 ( 3128640 62580 ) ( * 76440 )
      NEW Metal2 ( 3128640 56700 ) ( * 62580 )
      NEW Metal2 ( 3131210 54600 ) ( 3131520 * )
      NEW Metal2 ( 3131520 50820 ) ( 3132000 * )
      NEW Metal2 ( 3130080 47460 ) ( 3131520 * )
      NEW Metal2 ( 3134880 85260 ) Via2_YX
      NEW Metal2 ( 3131520 85260 ) Via2_YX
      NEW Metal2 ( 3131520 76440 ) Via2_YX
      NEW Metal2 ( 3128640 76440 ) Via2_YX
      NEW Metal2 ( 3133440 56700 ) Via2_YX
      NEW Metal2 ( 3131520 56700 ) Via2_YX
      NEW Metal2 ( 3128640 56700 ) Via2_YX
      NEW Metal2 ( 3134400 42420 ) Via2_YX
      NEW Metal2 ( 3131520 42420 ) Via2_YX
      NEW Metal1 ( 3134880 85260 ) Via1_XY
      NEW Metal1 ( 3131520 81060 ) Via1_XY
      NEW Metal1 ( 3128640 62580 ) Via1_XY
      NEW Metal1 ( 3133440 58380 ) Via1_XY
      NEW Metal1 ( 3131210 54600 ) Via1_YY
      NEW Metal1 ( 3132000 50820 ) Via1_XY
      NEW Metal1 ( 3130080 47460 ) Via1_XY
      NEW Metal1 ( 3134400 35700 ) Via1_XY ;
    - _000737_ ( u_axi.u_read_data_gate.u_cell GCLK ) ( clkbuf_0__000737_ A ) + USE CLOCK
      + ROUTED Metal2 ( 2428320 1892100 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 2424960 1892100 ) ( 2428320 * )
      NEW Metal2 ( 2424960 1892100 ) ( * 1898400 )
      NEW Metal2 ( 2428320 1892100 ) Via2_YX
      NEW Metal2 ( 2424960 1892100 ) Via2_YX
      NEW Metal1 ( 2424960 1898400 ) Via1_XY
      NEW Metal1 ( 2428320 1892100 ) Via1_XY ;
    - _000740_eco ( u_axi.u_fail_line_first_gate.u_cell GCLK ) ( clkbuf_0__000740_ A ) + USE CLOCK
      + ROUTED Metal2 ( 2435040 1740900 ) ( * 1747200 )
      NEW Metal1 ( 2435040 1740900 ) ( 2436000 * )
      NEW Metal1 ( 2435040 1747200 ) Via1_XY
      NEW Metal1 ( 2435040 1740900 ) Via1_XY ;
    - _000196_ ( u_xbar.g_bank\[5\].u_port.u_sram.u_macro A_DOUT[3] ) ( rebuffer11994 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1653120 646600 ) ( * 663180 )
      NEW Metal2 ( 1653120 646600 ) ( 1653400 * )
      NEW Metal1 ( 1653120 663180 ) ( 1654080 * )
      NEW Metal1 ( 1653120 663180 ) Via1_XY ;
END NETS
END DESIGN
