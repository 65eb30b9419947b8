# Stream comparison

BUILD ?= build
STREAM_DIR ?= $(BUILD)/stream/run
STREAM_REFERENCE ?= $(BUILD)/synth/$(TOP_NAME)_sky130.v
STREAM_NETLIST ?= $(TOP_BUILD)/$(FINAL).v $(TOWER)/$(FINAL).v
STREAM_TIMEOUT ?= 600

# Every test of the testbench, with the seed that the design files give it,
# and the testbench's defines
STREAM_TESTS ?= $(shell python3 -c 'import json, re; \
  print(" ".join("%s:%s" % re.search(r"\+test=(\w+) \+seed=(\d+)", line).groups() \
                 for line in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]))')
STREAM_DEFINES ?= $(shell python3 -c 'import json; \
  print(" ".join("%s=%s" % item for item in json.load(open("$(TOP_DESIGN)"))["bench"].get("defines", {}).items()))')

.PHONY: stream-compare

# Run the testbench on the sky130 reference and the routed netlist, and
# compare their primitive streams
stream-compare:
	SIM=$(TEST_SIM) STREAM_TIMEOUT=$(STREAM_TIMEOUT) STREAM_DEFINES="$(STREAM_DEFINES)" \
	  tests/stream/run.sh $(STREAM_DIR) "$(STREAM_REFERENCE)" "$(STREAM_NETLIST)" $(STREAM_TESTS)
