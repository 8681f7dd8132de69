# ============================================================================
# synth.tcl
# Yosys synthesis of one top module for ECP5
# ============================================================================

yosys -import

set top       $::env(SYNTH_TOP)
set rtl_files $::env(SYNTH_FILES)
set cells     $::env(SYNTH_CELLS)
set json      $::env(SYNTH_JSON)
set stat_file $::env(SYNTH_STAT)

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
read_slang -D SYNTHESIS --top $top $cells {*}$rtl_files
hierarchy -check -top $top
check -initdrv

# ----------------------------------------------------------------------------
# Map to the device
# ----------------------------------------------------------------------------
synth_ecp5 -nowidelut -top $top -json $json

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tee -q -o $stat_file stat
check -initdrv
