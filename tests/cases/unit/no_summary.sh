#!/usr/bin/env bash
# ============================================================================
# no_summary.sh
# Stand-in testbench that passes checks but prints no summary
# ============================================================================
echo "PASS stand_in_check"
exit 0
