# ============================================================================
# bad_frequency.lpf
# Fixture pins with one PHY clock at the wrong frequency
# ============================================================================
LOCATE COMP "clk25" SITE "A10";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk25" 25 MHZ;
LOCATE COMP "rx_clk[0]" SITE "B11";
IOBUF PORT "rx_clk[0]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rx_clk[0]" 25 MHZ;
LOCATE COMP "rx_clk[1]" SITE "B12";
IOBUF PORT "rx_clk[1]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rx_clk[1]" 25 MHZ;
LOCATE COMP "rx_clk[2]" SITE "D11";
IOBUF PORT "rx_clk[2]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rx_clk[2]" 25 MHZ;
LOCATE COMP "rx_clk[3]" SITE "F2";
IOBUF PORT "rx_clk[3]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rx_clk[3]" 25 MHZ;
LOCATE COMP "rx_dv[0]" SITE "A12";
IOBUF PORT "rx_dv[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rx_dv[1]" SITE "A13";
IOBUF PORT "rx_dv[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rx_dv[2]" SITE "A14";
IOBUF PORT "rx_dv[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rx_dv[3]" SITE "A15";
IOBUF PORT "rx_dv[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[0]" SITE "A16";
IOBUF PORT "rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[1]" SITE "A17";
IOBUF PORT "rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[2]" SITE "A18";
IOBUF PORT "rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[3]" SITE "A2";
IOBUF PORT "rxd[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[4]" SITE "A3";
IOBUF PORT "rxd[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[5]" SITE "A7";
IOBUF PORT "rxd[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[6]" SITE "A8";
IOBUF PORT "rxd[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[7]" SITE "B1";
IOBUF PORT "rxd[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[8]" SITE "B13";
IOBUF PORT "rxd[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[9]" SITE "B15";
IOBUF PORT "rxd[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[10]" SITE "B16";
IOBUF PORT "rxd[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[11]" SITE "B17";
IOBUF PORT "rxd[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[12]" SITE "B18";
IOBUF PORT "rxd[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[13]" SITE "B19";
IOBUF PORT "rxd[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[14]" SITE "B2";
IOBUF PORT "rxd[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd[15]" SITE "B3";
IOBUF PORT "rxd[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "tx_clk[0]" SITE "G2";
IOBUF PORT "tx_clk[0]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "tx_clk[0]" 25 MHZ;
LOCATE COMP "tx_clk[1]" SITE "G3";
IOBUF PORT "tx_clk[1]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "tx_clk[1]" 25 MHZ;
LOCATE COMP "tx_clk[2]" SITE "H2";
IOBUF PORT "tx_clk[2]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "tx_clk[2]" 50 MHZ;
LOCATE COMP "tx_clk[3]" SITE "J19";
IOBUF PORT "tx_clk[3]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "tx_clk[3]" 25 MHZ;
LOCATE COMP "txd[0]" SITE "B4";
IOBUF PORT "txd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[1]" SITE "B5";
IOBUF PORT "txd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[2]" SITE "B8";
IOBUF PORT "txd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[3]" SITE "B9";
IOBUF PORT "txd[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[4]" SITE "C1";
IOBUF PORT "txd[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[5]" SITE "C10";
IOBUF PORT "txd[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[6]" SITE "C13";
IOBUF PORT "txd[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[7]" SITE "C14";
IOBUF PORT "txd[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[8]" SITE "C15";
IOBUF PORT "txd[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[9]" SITE "C16";
IOBUF PORT "txd[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[10]" SITE "C17";
IOBUF PORT "txd[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[11]" SITE "C2";
IOBUF PORT "txd[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[12]" SITE "C20";
IOBUF PORT "txd[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[13]" SITE "C3";
IOBUF PORT "txd[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[14]" SITE "C4";
IOBUF PORT "txd[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "txd[15]" SITE "C5";
IOBUF PORT "txd[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[0]" SITE "C6";
IOBUF PORT "link[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[1]" SITE "C7";
IOBUF PORT "link[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[2]" SITE "C8";
IOBUF PORT "link[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[3]" SITE "C9";
IOBUF PORT "link[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "led" SITE "D1";
IOBUF PORT "led" IO_TYPE=LVCMOS33;
LOCATE COMP "cpu_clear" SITE "D10";
IOBUF PORT "cpu_clear" IO_TYPE=LVCMOS33;
