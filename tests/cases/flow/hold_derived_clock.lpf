# ============================================================================
# hold_derived_clock.lpf
# Pins and clocks of the derived-clock hold case
# ============================================================================

# ----------------------------------------------------------------------------
# Pin clock
# ----------------------------------------------------------------------------
LOCATE COMP "clk" SITE "A10";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 25 MHZ;

# ----------------------------------------------------------------------------
# Derived clock
# ----------------------------------------------------------------------------
FREQUENCY NET "clk_fabric" 25 MHZ;

# ----------------------------------------------------------------------------
# Other pins
# ----------------------------------------------------------------------------
LOCATE COMP "pass"      SITE "A12";
LOCATE COMP "d"         SITE "C1";
LOCATE COMP "q_launch"  SITE "C10";
LOCATE COMP "q_capture" SITE "A13";
IOBUF PORT "pass"      IO_TYPE=LVCMOS33;
IOBUF PORT "d"         IO_TYPE=LVCMOS33;
IOBUF PORT "q_launch"  IO_TYPE=LVCMOS33;
IOBUF PORT "q_capture" IO_TYPE=LVCMOS33;
