# ============================================================================
# fw.mk
# Firmware image, SII EEPROM image and host tests
# ============================================================================

FW_DIR     := $(BUILD)/fw
FW_CROSS   ?= riscv64-unknown-elf-
FW_CC      := $(FW_CROSS)gcc
FW_ARCH    := -march=rv32im -mabi=ilp32
FW_CFLAGS  := $(FW_ARCH) -Os -std=c11 -Wall -Wextra -Werror -ffunction-sections -fdata-sections \
              -ffile-prefix-map=$(CURDIR)=. --specs=picolibc.specs
FW_LDFLAGS := -nostartfiles -T fw/src/link.ld -Wl,--gc-sections -Wl,--build-id=none
FW_LOGIC   := fw/src/app.c fw/src/esm.c fw/src/mailbox.c fw/src/coe.c fw/src/od.c fw/src/sii.c
FW_SOURCES := fw/src/start.S fw/src/main.c fw/src/platform.c $(FW_LOGIC)
FW_HEADERS := $(wildcard fw/src/*.h)
FW_STACK   := 4096

FW_SII_SOURCE := fw/sii/terminal.json

.PHONY: fw fw-check fw-check-selftest fw-test fw-sii-selftest

fw: $(FW_DIR)/firmware.hex $(FW_DIR)/protect_end.txt $(FW_DIR)/size.txt $(FW_DIR)/sii_eeprom.hex

# ----------------------------------------------------------------------------
# Firmware image
# ----------------------------------------------------------------------------
# $(1) is the output folder, so fw-check can build a second copy to compare
define fw_image
$(1)/firmware.elf: $(FW_SOURCES) $(FW_HEADERS) fw/src/link.ld mk/fw.mk
	@mkdir -p $(1)
	$(FW_CC) $(FW_CFLAGS) $(FW_LDFLAGS) -o $$@ $(FW_SOURCES)

$(1)/firmware.bin: $(1)/firmware.elf
	$(FW_CROSS)objcopy -O binary $$< $$@

$(1)/firmware.hex: $(1)/firmware.bin fw/tools/image_hex.py
	$(PYTHON) fw/tools/image_hex.py $$< -o $$@

$(1)/firmware.sym: $(1)/firmware.elf
	$(FW_CROSS)nm -n $$< > $$@

$(1)/protect_end.txt: $(1)/firmware.sym
	@value=$$$$(awk '$$$$3 == "__protect_end" { print $$$$1 }' $$<); \
	  test -n "$$$$value" || { echo "FAIL __protect_end missing from $$<"; exit 1; }; \
	  printf '%d\n' 0x$$$$value > $$@
endef
$(eval $(call fw_image,$(FW_DIR)))
$(eval $(call fw_image,$(FW_DIR)/repeat))

$(FW_DIR)/size.txt: $(FW_DIR)/firmware.elf
	$(FW_CROSS)size -A $< > $@
	@cat $@

$(FW_DIR)/sii_eeprom.hex: $(FW_SII_SOURCE) scripts/sii_image.py
	@mkdir -p $(FW_DIR)
	$(PYTHON) scripts/sii_image.py $(FW_SII_SOURCE) -o $@

# ----------------------------------------------------------------------------
# Image check
# ----------------------------------------------------------------------------
fw-check: $(FW_DIR)/firmware.hex $(FW_DIR)/firmware.sym $(FW_DIR)/protect_end.txt \
          $(FW_DIR)/repeat/firmware.hex fw-check-selftest
	$(PYTHON) fw/tools/check_image.py --symbols $(FW_DIR)/firmware.sym --hex $(FW_DIR)/firmware.hex \
	  --protect-end $(FW_DIR)/protect_end.txt --min-stack $(FW_STACK)
	@cmp -s $(FW_DIR)/firmware.hex $(FW_DIR)/repeat/firmware.hex \
	  || { echo "FAIL two builds of the firmware differ"; exit 1; }
	@echo "ok   two builds of the firmware are identical"

# Each bad case must be rejected with the message of its .expect file
FW_IMAGE_CASES := $(sort $(wildcard tests/cases/fw/image_*.sym))
FW_HEX_CASES   := $(sort $(wildcard tests/cases/fw/image_*.hex))

fw-check-selftest: $(FW_DIR)/firmware.hex $(FW_DIR)/firmware.sym $(FW_DIR)/protect_end.txt
	@test -n "$(FW_IMAGE_CASES)" -a -n "$(FW_HEX_CASES)" || { echo "FAIL no cases in tests/cases/fw"; exit 1; }
	@mkdir -p $(FW_DIR)/cases
	@failed=0; \
	for case in $(FW_IMAGE_CASES) $(FW_HEX_CASES); do \
	  name=$$(basename $$case); log=$(FW_DIR)/cases/$$name.log; \
	  symbols=$(FW_DIR)/firmware.sym; hex=$(FW_DIR)/firmware.hex; \
	  case $$case in *.sym) symbols=$$case ;; *.hex) hex=$$case ;; esac; \
	  expect=$$(cat $${case%.*}.expect 2>/dev/null); \
	  if [ -z "$$expect" ]; then \
	    echo "FAIL $$case has no .expect file"; failed=1; \
	  elif $(PYTHON) fw/tools/check_image.py --symbols $$symbols --hex $$hex \
	      --protect-end $(FW_DIR)/protect_end.txt --min-stack $(FW_STACK) > $$log 2>&1; then \
	    echo "FAIL $$case was accepted"; failed=1; \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "FAIL $$case was rejected without '$$expect', see $$log"; failed=1; \
	  else \
	    echo "ok   $$case"; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Host tests of the firmware logic against a fake ESC
# ----------------------------------------------------------------------------
FW_HOST_CC     ?= gcc
FW_HOST_CFLAGS := -std=c11 -O1 -g -Wall -Wextra -Werror -Ifw/src -Ifw/test
FW_TEST_BIN    := $(FW_DIR)/host/test_fw

$(FW_TEST_BIN): $(FW_LOGIC) $(FW_HEADERS) $(wildcard fw/test/*.c fw/test/*.h) mk/fw.mk
	@mkdir -p $(dir $@)
	$(FW_HOST_CC) $(FW_HOST_CFLAGS) -o $@ $(FW_LOGIC) $(wildcard fw/test/*.c)

fw-test: $(FW_TEST_BIN) $(FW_DIR)/sii_eeprom.hex fw-sii-selftest
	timeout 60 $(FW_TEST_BIN) $(FW_DIR)/sii_eeprom.hex
	@mkdir -p $(FW_DIR)/cases
	@expect=$$(cat tests/cases/fw/sii_image_bad_checksum.expect); \
	if timeout 60 $(FW_TEST_BIN) tests/cases/fw/sii_image_bad_checksum.hex > $(FW_DIR)/cases/bad_image.log 2>&1; then \
	  echo "FAIL host tests passed on tests/cases/fw/sii_image_bad_checksum.hex"; exit 1; \
	elif ! grep -qF -- "$$expect" $(FW_DIR)/cases/bad_image.log; then \
	  echo "FAIL host tests on the bad image failed without '$$expect'"; exit 1; \
	else \
	  echo "ok   tests/cases/fw/sii_image_bad_checksum.hex"; \
	fi

FW_SII_CASES := $(sort $(wildcard tests/cases/fw/sii_*.json))

# A source the generator must refuse, with the message of its .expect file

fw-sii-selftest:
	@test -n "$(FW_SII_CASES)" || { echo "FAIL no SII cases in tests/cases/fw"; exit 1; }
	@mkdir -p $(FW_DIR)/cases
	@failed=0; \
	for case in $(FW_SII_CASES); do \
	  name=$$(basename $$case .json); log=$(FW_DIR)/cases/$$name.log; \
	  expect=$$(cat tests/cases/fw/$$name.expect 2>/dev/null); \
	  if [ -z "$$expect" ]; then \
	    echo "FAIL $$case has no .expect file"; failed=1; \
	  elif $(PYTHON) scripts/sii_image.py $$case -o $(FW_DIR)/cases/$$name.hex > $$log 2>&1; then \
	    echo "FAIL $$case was accepted"; failed=1; \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "FAIL $$case was rejected without '$$expect', see $$log"; failed=1; \
	  else \
	    echo "ok   $$case"; \
	  fi; \
	done; \
	exit $$failed

TEST_TARGETS += fw-test
CI_TARGETS   += fw fw-check fw-test
