# Stream comparison

BUILD ?= build
STREAM_DIR ?= $(BUILD)/stream/run
STREAM_REFERENCE ?= $(BUILD)/synth/hcal_tpg_sky130.v
STREAM_NETLIST ?= $(BUILD)/hcal_tpg/11_finish.v $(BUILD)/tpg_tower/11_finish.v
STREAM_TIMEOUT ?= 600

# Every test of the testbench, with the seed that the design files give it
STREAM_TESTS ?= $(shell python3 -c 'import json, re; \
  print(" ".join("%s:%s" % re.search(r"\+test=(\w+) \+seed=(\d+)", line).groups() \
                 for line in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: stream-compare

# Run the testbench on the sky130 reference and the routed netlist, and
# compare their primitive streams
stream-compare:
	SIM=$(TEST_SIM) STREAM_TIMEOUT=$(STREAM_TIMEOUT) \
	  tests/stream/run.sh $(STREAM_DIR) "$(STREAM_REFERENCE)" "$(STREAM_NETLIST)" $(STREAM_TESTS)
