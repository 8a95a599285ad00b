# Pins of a placed layout, cut down to two pins a channel, with cluster0_awaddr[3] moved to the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN teslin_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190944 119610 ) ;
PINS 96 ;
    - bridge_araddr[0] + NET bridge_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 183084 119568 ) N ;
    - bridge_araddr[10] + NET bridge_araddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 179088 119575 ) N ;
    - bridge_awaddr[0] + NET bridge_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 162732 119568 ) N ;
    - bridge_awaddr[10] + NET bridge_awaddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 165612 119568 ) N ;
    - bridge_bid[0] + NET bridge_bid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 174348 119568 ) N ;
    - bridge_bid[1] + NET bridge_bid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 174352 119575 ) N ;
    - bridge_rdata[0] + NET bridge_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 183180 119568 ) N ;
    - bridge_rdata[10] + NET bridge_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 183184 119575 ) N ;
    - bridge_wdata[0] + NET bridge_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 166764 119568 ) N ;
    - bridge_wdata[10] + NET bridge_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 166800 119575 ) N ;
    - cluster0_araddr[0] + NET cluster0_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19692 119568 ) N ;
    - cluster0_araddr[10] + NET cluster0_araddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 23440 119575 ) N ;
    - cluster0_awaddr[0] + NET cluster0_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5292 119568 ) N ;
    - cluster0_awaddr[10] + NET cluster0_awaddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7212 119568 ) N ;
    - cluster0_awaddr[3] + NET cluster0_awaddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 3728 35 ) N ;
    - cluster0_bid[0] + NET cluster0_bid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 16400 119575 ) N ;
    - cluster0_bid[1] + NET cluster0_bid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16332 119568 ) N ;
    - cluster0_rdata[0] + NET cluster0_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31788 119568 ) N ;
    - cluster0_rdata[10] + NET cluster0_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 31760 119575 ) N ;
    - cluster0_wdata[0] + NET cluster0_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15180 119568 ) N ;
    - cluster0_wdata[10] + NET cluster0_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 15120 119575 ) N ;
    - cluster1_araddr[0] + NET cluster1_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48588 119568 ) N ;
    - cluster1_araddr[10] + NET cluster1_araddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 48272 119575 ) N ;
    - cluster1_awaddr[0] + NET cluster1_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32172 119568 ) N ;
    - cluster1_awaddr[10] + NET cluster1_awaddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35340 119568 ) N ;
    - cluster1_bid[0] + NET cluster1_bid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48204 119568 ) N ;
    - cluster1_bid[1] + NET cluster1_bid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 48144 119575 ) N ;
    - cluster1_rdata[0] + NET cluster1_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 63632 119575 ) N ;
    - cluster1_rdata[10] + NET cluster1_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63564 119568 ) N ;
    - cluster1_wdata[0] + NET cluster1_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 46992 119575 ) N ;
    - cluster1_wdata[10] + NET cluster1_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46956 119568 ) N ;
    - ddr_araddr[0] + NET ddr_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 85136 119575 ) N ;
    - ddr_araddr[10] + NET ddr_araddr[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80076 119568 ) N ;
    - ddr_awaddr[0] + NET ddr_awaddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 71056 119575 ) N ;
    - ddr_awaddr[10] + NET ddr_awaddr[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 71148 119568 ) N ;
    - ddr_bid[0] + NET ddr_bid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 80016 119575 ) N ;
    - ddr_bid[1] + NET ddr_bid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78828 119568 ) N ;
    - ddr_rdata[0] + NET ddr_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 87696 119575 ) N ;
    - ddr_rdata[10] + NET ddr_rdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94572 119568 ) N ;
    - ddr_wdata[0] + NET ddr_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78636 119568 ) N ;
    - ddr_wdata[10] + NET ddr_wdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 78608 119575 ) N ;
    - dma_araddr[0] + NET dma_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 150032 119575 ) N ;
    - dma_araddr[10] + NET dma_araddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 149196 119568 ) N ;
    - dma_awaddr[0] + NET dma_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 132624 119575 ) N ;
    - dma_awaddr[10] + NET dma_awaddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 134124 119568 ) N ;
    - dma_bid[0] + NET dma_bid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 142572 119568 ) N ;
    - dma_bid[1] + NET dma_bid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 142608 119575 ) N ;
    - dma_rdata[0] + NET dma_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 151404 119568 ) N ;
    - dma_rdata[10] + NET dma_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 151440 119575 ) N ;
    - dma_wdata[0] + NET dma_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 134928 119575 ) N ;
    - dma_wdata[10] + NET dma_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 134988 119568 ) N ;
    - fault_ecc_corrected + NET fault_ecc_corrected + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49740 ) N ;
    - fault_ecc_uncorrected + NET fault_ecc_uncorrected + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49932 ) N ;
    - fault_isolated[0] + NET fault_isolated[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 80076 ) N ;
    - fault_isolated[1] + NET fault_isolated[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 80400 ) N ;
    - fault_lockstep[0] + NET fault_lockstep[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 41004 ) N ;
    - fault_lockstep[1] + NET fault_lockstep[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 41196 ) N ;
    - fault_ring + NET fault_ring + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 59148 ) N ;
    - fault_timeout + NET fault_timeout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 88208 ) N ;
    - fclk + NET fclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4620 42 ) N ;
    - fclk_rst_n + NET fclk_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 64400 34 ) N ;
    - rclk + NET rclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 4368 34 ) N ;
    - rclk_rst_n + NET rclk_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 88524 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 88592 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 87852 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 87948 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 87468 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 86604 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 86796 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 87276 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 74384 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 92816 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 91980 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 90128 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 90256 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 92560 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 90000 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 90060 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 89872 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 75276 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 876 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 972 42 ) N ;
    - scan_out[0] + NET _06757_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 105036 42 ) N ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4428 42 ) N ;
    - sram_araddr[0] + NET sram_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 111888 119575 ) N ;
    - sram_araddr[10] + NET sram_araddr[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 111948 119568 ) N ;
    - sram_awaddr[0] + NET sram_awaddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 103056 119575 ) N ;
    - sram_awaddr[10] + NET sram_awaddr[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 103020 119568 ) N ;
    - sram_bid[0] + NET sram_bid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 110508 119568 ) N ;
    - sram_bid[1] + NET sram_bid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 110604 119568 ) N ;
    - sram_rdata[0] + NET sram_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119532 119568 ) N ;
    - sram_rdata[10] + NET sram_rdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 119568 119575 ) N ;
    - sram_wdata[0] + NET sram_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 103116 119568 ) N ;
    - sram_wdata[10] + NET sram_wdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 103184 119575 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4332 42 ) N ;
END PINS
END DESIGN
