# ----------------------------------------------------------------------------
# model.mk
# Murphi protocol models, run outside CI
# ----------------------------------------------------------------------------
MODEL_OUT  := $(BUILD)/model
MODEL_RUN  := model/run_model.sh
MODEL_SRCS := model/sm_messages.m model/epu_pipeline.m

# Each line of a list names a variant, the FIX_ switches it clears and the
# property it must fail on.
MODEL_BAD_LISTS := tests/cases/sm/model_bad.lst tests/cases/pipeline/model_bad.lst

.PHONY: model model-bad

model:
	@status=0; \
	for source in $(MODEL_SRCS); do \
	  bash $(MODEL_RUN) $$source $(MODEL_OUT) pass || status=1; \
	done; \
	exit $$status

model-bad:
	@status=0; \
	for list in $(MODEL_BAD_LISTS); do \
	  [ -s $$list ] || { echo "FAIL $$list: missing or empty"; status=1; continue; }; \
	  source=model/$$(sed -n 's/^model[[:space:]]\+//p' $$list); \
	  [ -f $$source ] || { echo "FAIL $$list: no model line"; status=1; continue; }; \
	  while read -r name switches message; do \
	    case "$$name" in ''|'#'*|model) continue ;; esac; \
	    bash $(MODEL_RUN) $$source $(MODEL_OUT) fail $$name $$switches "$$message" || status=1; \
	  done < $$list; \
	done; \
	exit $$status
