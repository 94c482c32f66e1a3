# ============================================================================
# pet_proto.lpf : pins, I/O standards and clocks of pet_proto_top
# ============================================================================

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# Every LVDS input is terminated on the die with 100 ohm across its pair, so
# the board must not fit a termination resistor of its own.

# ---- system clock and sync, bank 6 (2.5 V) ---------------------------------
LOCATE COMP "sys_clk"          SITE "P3";
IOBUF  PORT "sys_clk"          IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "sys_clk"       80 MHZ;
LOCATE COMP "sync_in"          SITE "J4";
IOBUF  PORT "sync_in"          IO_TYPE=LVDS DIFFRESISTOR=100;

# ---- ADC A, banks 7 and 6 (2.5 V) ------------------------------------------
LOCATE COMP "adc_a_dclk"       SITE "F2";
IOBUF  PORT "adc_a_dclk"       IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_a_dclk"    240 MHZ;
LOCATE COMP "adc_a_fclk"       SITE "G3";
IOBUF  PORT "adc_a_fclk"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_data[0]"    SITE "A4";
LOCATE COMP "adc_a_data[1]"    SITE "B5";
LOCATE COMP "adc_a_data[2]"    SITE "C4";
LOCATE COMP "adc_a_data[3]"    SITE "A3";
LOCATE COMP "adc_a_data[4]"    SITE "E4";
LOCATE COMP "adc_a_data[5]"    SITE "C3";
LOCATE COMP "adc_a_data[6]"    SITE "F4";
LOCATE COMP "adc_a_data[7]"    SITE "E5";
LOCATE COMP "adc_a_data[8]"    SITE "A2";
LOCATE COMP "adc_a_data[9]"    SITE "B2";
LOCATE COMP "adc_a_data[10]"   SITE "C1";
LOCATE COMP "adc_a_data[11]"   SITE "D2";
LOCATE COMP "adc_a_data[12]"   SITE "H4";
LOCATE COMP "adc_a_data[13]"   SITE "H5";
LOCATE COMP "adc_a_data[14]"   SITE "G2";
LOCATE COMP "adc_a_data[15]"   SITE "H2";
IOBUF  PORT "adc_a_data[0]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[1]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[2]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[3]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[4]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[5]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[6]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[7]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[8]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[9]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[10]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[11]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[12]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[13]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[14]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_a_data[15]"   IO_TYPE=LVDS DIFFRESISTOR=100;

# ---- ADC B, banks 2 and 3 (2.5 V) ------------------------------------------
LOCATE COMP "adc_b_dclk"       SITE "J20";
IOBUF  PORT "adc_b_dclk"       IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_b_dclk"    240 MHZ;
LOCATE COMP "adc_b_fclk"       SITE "J19";
IOBUF  PORT "adc_b_fclk"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_b_data[0]"    SITE "E16";
LOCATE COMP "adc_b_data[1]"    SITE "E18";
LOCATE COMP "adc_b_data[2]"    SITE "F17";
LOCATE COMP "adc_b_data[3]"    SITE "G16";
LOCATE COMP "adc_b_data[4]"    SITE "H18";
LOCATE COMP "adc_b_data[5]"    SITE "J17";
LOCATE COMP "adc_b_data[6]"    SITE "K16";
LOCATE COMP "adc_b_data[7]"    SITE "C20";
LOCATE COMP "adc_b_data[8]"    SITE "D20";
LOCATE COMP "adc_b_data[9]"    SITE "E20";
LOCATE COMP "adc_b_data[10]"   SITE "F20";
LOCATE COMP "adc_b_data[11]"   SITE "G19";
LOCATE COMP "adc_b_data[12]"   SITE "J18";
LOCATE COMP "adc_b_data[13]"   SITE "L20";
LOCATE COMP "adc_b_data[14]"   SITE "L19";
LOCATE COMP "adc_b_data[15]"   SITE "L16";
IOBUF  PORT "adc_b_data[0]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[1]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[2]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[3]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[4]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[5]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[6]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[7]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[8]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[9]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[10]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[11]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[12]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[13]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[14]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_b_data[15]"   IO_TYPE=LVDS DIFFRESISTOR=100;

# ---- event link, bank 2 (2.5 V), true LVDS outputs --------------------------
LOCATE COMP "link_data"        SITE "C18";
IOBUF  PORT "link_data"        IO_TYPE=LVDS;
LOCATE COMP "link_clk"         SITE "D18";
IOBUF  PORT "link_clk"         IO_TYPE=LVDS;

# ---- oscillator, ADC SPI and LEDs, bank 1 (3.3 V) ---------------------------
LOCATE COMP "osc_clk"          SITE "A19";
IOBUF  PORT "osc_clk"          IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk"       25 MHZ;
LOCATE COMP "adc_spi_sclk"     SITE "A12";
LOCATE COMP "adc_spi_mosi"     SITE "A13";
LOCATE COMP "adc_spi_miso"     SITE "B13";
LOCATE COMP "adc_spi_cs_n[0]"  SITE "C13";
LOCATE COMP "adc_spi_cs_n[1]"  SITE "D13";
LOCATE COMP "adc_reset_n[0]"   SITE "E13";
LOCATE COMP "adc_reset_n[1]"   SITE "A14";
LOCATE COMP "status_led[0]"    SITE "C14";
LOCATE COMP "status_led[1]"    SITE "D14";
LOCATE COMP "status_led[2]"    SITE "E14";
LOCATE COMP "status_led[3]"    SITE "A15";
IOBUF  PORT "adc_spi_sclk"     IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_mosi"     IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_miso"     IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_cs_n[0]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_cs_n[1]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_reset_n[0]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_reset_n[1]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "status_led[0]"    IO_TYPE=LVCMOS33;
IOBUF  PORT "status_led[1]"    IO_TYPE=LVCMOS33;
IOBUF  PORT "status_led[2]"    IO_TYPE=LVCMOS33;
IOBUF  PORT "status_led[3]"    IO_TYPE=LVCMOS33;

# ---- USB FIFO, bank 0 (3.3 V) -----------------------------------------------
LOCATE COMP "usb_clk"          SITE "B11";
IOBUF  PORT "usb_clk"          IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clk"       60 MHZ;
LOCATE COMP "usb_data[0]"      SITE "E6";
LOCATE COMP "usb_data[1]"      SITE "D6";
LOCATE COMP "usb_data[2]"      SITE "E7";
LOCATE COMP "usb_data[3]"      SITE "D7";
LOCATE COMP "usb_data[4]"      SITE "C6";
LOCATE COMP "usb_data[5]"      SITE "C7";
LOCATE COMP "usb_data[6]"      SITE "E8";
LOCATE COMP "usb_data[7]"      SITE "D8";
LOCATE COMP "usb_rxf_n"        SITE "C8";
LOCATE COMP "usb_txe_n"        SITE "B8";
LOCATE COMP "usb_rd_n"         SITE "A7";
LOCATE COMP "usb_wr_n"         SITE "A8";
LOCATE COMP "usb_oe_n"         SITE "D9";
LOCATE COMP "usb_siwu_n"       SITE "E9";
IOBUF  PORT "usb_data[0]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_data[1]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_data[2]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_data[3]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_data[4]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_data[5]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_data[6]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_data[7]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_rxf_n"        IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_txe_n"        IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_rd_n"         IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_wr_n"         IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_oe_n"         IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_siwu_n"       IO_TYPE=LVCMOS33;

# ---- generated clocks -------------------------------------------------------
# The PLL and CLKDIVF outputs are also derived by nextpnr; these keep the
# targets when a derivation is missing.
FREQUENCY NET "clk_cap_l"      120 MHZ;
FREQUENCY NET "clk_cap_r"      120 MHZ;
FREQUENCY NET "clk_link"       120 MHZ;

# ---- edge clock cells, banks 7, 6, 2 and 3 ----------------------------------
# nextpnr-ecp5 keeps these sites as LOC attributes but places the cells by
# its own packing order, so flow/io_cells_check.py fails every packed design
# whose cell is not on its site here.
LOCATE COMP "u_io_ring.u_bridge_a"   SITE "X0/Y46/ECLKBRIDGECS1";
LOCATE COMP "u_io_ring.u_eclk_a"     SITE "X0/Y46/BRGECLKSYNC1";
LOCATE COMP "u_io_ring.u_div_a"      SITE "X0/Y46/CLKDIV1";
LOCATE COMP "u_io_ring.u_bridge_b"   SITE "X126/Y46/ECLKBRIDGECS0";
LOCATE COMP "u_io_ring.u_eclk_b"     SITE "X126/Y46/BRGECLKSYNC0";
LOCATE COMP "u_io_ring.u_div_b"      SITE "X126/Y46/CLKDIV0";
LOCATE COMP "u_io_ring.u_eclk_link"  SITE "X126/Y46/ECLKSYNC1_BK2";
LOCATE COMP "u_io_ring.u_div_link"   SITE "X126/Y46/CLKDIV1";
