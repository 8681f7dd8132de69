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
# Top-level parameters such as the firmware image come as slang -G options
set params [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
read_slang -D SYNTHESIS {*}$params --top $top $cells {*}$rtl_files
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
