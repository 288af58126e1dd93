# Murphi models of the retry rules and the port handshakes, run outside CI.
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_RUN := $(PYTHON) model/murphi/run_model.py --build $(MURPHI_BUILD) --threads 4 --seconds 300

# Each rule switch inverted must give this counterexample
MURPHI_RETRY_CASES := \
  FLUSH_KEEPS_INPUT_REGISTER:'accepted packet lost before its queue write' \
  RESTORE_BEATS_S7_WRITE:'working FPRs equal the checkpoint' \
  CHECK_OFF_IN_FLUSH_CYCLE:'hard error raised for a packet that is not the oldest' \
  CONFIG_HOLD_INCLUDES_S8:'differs from the sequential machine' \
  HARD_ERROR_TAG_FROM_VALID:'hard error completion takes the side information of an invalid copy A'
MURPHI_PORTS_CASES := \
  READY_FROM_NEXT_COUNT:'packet accepted without a credit' \
  READY_LOW_UNTIL_STAGE_3:'handshake output high in the first cycle after internal reset' \
  FIFO_READ_COUNTS_FLIGHT:'completion read into a full output FIFO'

.PHONY: model model-retry model-ports
model: model-retry model-ports

model-retry:
	$(MURPHI_RUN) model/murphi/dfu_retry.m
	@set -e; for item in $(MURPHI_RETRY_CASES); do \
	  $(MURPHI_RUN) model/murphi/dfu_retry.m --invert "$${item%%:*}" --expect "$${item#*:}"; \
	done

model-ports:
	$(MURPHI_RUN) model/murphi/dfu_ports.m
	@set -e; for item in $(MURPHI_PORTS_CASES); do \
	  $(MURPHI_RUN) model/murphi/dfu_ports.m --invert "$${item%%:*}" --expect "$${item#*:}"; \
	done
