# ----------------------------------------------------------------------------
# mk/refmodel.mk
# Reference model build and golden-case self-test
# ----------------------------------------------------------------------------

REFMODEL_DIR   := $(BUILD)/refmodel
REFMODEL_TEST  := $(REFMODEL_DIR)/refmodel_test
REFMODEL_SRCS  := tb/model/esc_model.cpp tb/model/frames.cpp tb/model/test/refmodel_test.cpp
REFMODEL_HDRS  := tb/model/esc_model.h tb/model/frames.h
REFMODEL_CASES := tests/cases/model

$(REFMODEL_TEST): $(REFMODEL_SRCS) $(REFMODEL_HDRS)
	mkdir -p $(REFMODEL_DIR)
	g++ -O2 -std=c++17 -Wall -Wextra -Werror -o $@ $(REFMODEL_SRCS)

# Golden cases must pass. Every wrong_* case must fail its checks (exit 1)
# and every unparsed_* case must stop the run (exit 2).
.PHONY: refmodel-test
refmodel-test: $(REFMODEL_TEST)
	$(REFMODEL_TEST) $(REFMODEL_CASES)
	@set -u; \
	for bad in $(REFMODEL_CASES)/bad/wrong_*.case $(REFMODEL_CASES)/bad/unparsed_*.case; do \
	  case $$bad in */wrong_*) want=1; line='0 passed, 1 failed';; *) want=2; line='0 passed, 1 failed';; esac; \
	  log=$(REFMODEL_DIR)/$$(basename $$bad .case).log; \
	  status=0; $(REFMODEL_TEST) --no-helpers $$bad > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  if [ $$status -ne $$want ] || [ "$$(tail -n 1 $$log)" != "$$line" ]; then \
	    echo "refmodel-test: $$bad gave exit $$status, expected $$want"; exit 1; \
	  fi; \
	  echo "refmodel-test: $$bad failed as expected"; \
	done

TEST_TARGETS += refmodel-test
CI_TARGETS   += refmodel-test
