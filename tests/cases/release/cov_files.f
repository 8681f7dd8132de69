# ============================================================================
# cov_files.f
# Source list of the coverage report self-test
# ============================================================================
rtl/alpha/alpha.sv
rtl/beta/beta.sv
