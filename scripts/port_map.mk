# Memory and clock-cell map of the port

BUILD ?= build
PORT_MAP ?= doc/port_map.rst
PORT_MAP_REF ?= $(SYNTH_DIR)/$(TOP_NAME)_sky130.v
PORT_MAP_TOP ?= $(TOP_BUILD)/7_resize.v
PORT_MAP_PARTITION ?= $(TOWER)/7_resize.v

.PHONY: port-map
port-map: $(PORT_MAP_REF) $(PORT_MAP_TOP) $(PORT_MAP_PARTITION) $(PORT_MAP) $(TOP_DESIGN) scripts/check_port_map.py
	@mkdir -p $(BUILD)/port_map
	python3 scripts/check_port_map.py --map $(PORT_MAP) --design $(TOP_DESIGN) --reference $(PORT_MAP_REF) \
	  --top $(PORT_MAP_TOP) --partition $(PORT_MAP_PARTITION) 2>&1 | tee $(BUILD)/port_map/port_map.log

# Write the placed top's netlist, which its flow keeps only in the database
$(TOP_BUILD)/7_resize.v: $(TOP_BUILD)/7_resize.odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) -exit scripts/write_netlist.tcl
