# ============================================================================
# selftest_source.lpf
# Constraint lines for the mutation runner self-test
# ============================================================================

# ----------------------------------------------------------------------------
# Unique lines
# ----------------------------------------------------------------------------
LOCATE COMP "ch_out[0]" SITE "A2";
IOBUF PORT "ch_out[0]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "ch_out[1]" SITE "B3";
IOBUF PORT "ch_out[1]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

# ----------------------------------------------------------------------------
# Repeated lines
# ----------------------------------------------------------------------------
# The ch_in[0] buffer line stands three times, so that a row can meet two
# occurrences at one distance.
IOBUF PORT "ch_in[0]"  IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "ch_in[0]" SITE "C4";
LOCATE COMP "ch_in[1]" SITE "D5";
IOBUF PORT "ch_in[0]"  IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "ch_in[2]" SITE "E6";
LOCATE COMP "ch_in[3]" SITE "F7";
LOCATE COMP "ch_in[4]" SITE "G8";
LOCATE COMP "ch_in[5]" SITE "H9";
LOCATE COMP "ch_in[6]" SITE "J10";
IOBUF PORT "ch_in[0]"  IO_TYPE=LVCMOS33 PULLMODE=UP;
