# ============================================================================
# fail_on_purpose.S
# Bench self-test: a program whose check must fail
# ============================================================================

#include "cpu_test.h"

  START
  li    a0, 6
  li    a1, 7
  mul   a2, a0, a1
  CHECK 1, a2, 42
  CHECK 2, a2, 43
  j     pass
