# Release 2.0 RTL against release 1.5's patched RTL

RTL_PROOF_COMMIT ?= 0dbfc2e
RTL_PROOF_PATCHES := eco/test_enable.patch eco/sram_write_hold.patch
RTL_PROOF_DIR := $(BUILD)/rtl_proof
RTL_PROOF_REFERENCE := $(RTL_PROOF_DIR)/reference
RTL_PROOF_SYNTH := $(RTL_PROOF_DIR)/synth
RTL_PROOF_DIRECT_DIR := $(RTL_PROOF_DIR)/direct
RTL_PROOF_TOP_CLOCKS := clk_core clk_ro clk_ahb
RTL_PROOF_THREADS ?= 4
RTL_PROOF_YOSYS ?= yosys

.PHONY: rtl-proof rtl-proof-tower rtl-proof-top rtl-proof-direct rtl-proof-reference rtl-proof-mutant

rtl-proof rtl-proof-tower rtl-proof-top rtl-proof-direct rtl-proof-mutant: override NUM_CORES := $(RTL_PROOF_THREADS)

# Rebuild release 1.5's RTL from git at every run, with both patches applied
# in order. The patches come from the commit as well, because release 2.0
# drops them from the working tree.
rtl-proof-reference:
	@echo "== rtl-proof: release 1.5 RTL from commit $(RTL_PROOF_COMMIT)"
	@command -v git > /dev/null || { echo "rtl-proof: FAIL, git is not installed, so the reference cannot be built"; exit 1; }
	@git cat-file -e '$(RTL_PROOF_COMMIT)^{commit}' 2> /dev/null || \
	  { echo "rtl-proof: FAIL, commit $(RTL_PROOF_COMMIT) is not in this repository, so the reference cannot be built"; exit 1; }
	rm -rf $(RTL_PROOF_REFERENCE)
	mkdir -p $(RTL_PROOF_REFERENCE)
	git archive $(RTL_PROOF_COMMIT) rtl designs design.json eco | tar -x -C $(RTL_PROOF_REFERENCE)
	@for patch in $(RTL_PROOF_PATCHES); do \
	  echo "rtl-proof: applying $$patch of $(RTL_PROOF_COMMIT)"; \
	  patch -d $(RTL_PROOF_REFERENCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $$patch || \
	    { echo "rtl-proof: FAIL, $$patch does not apply exactly to the RTL of $(RTL_PROOF_COMMIT)"; exit 1; }; \
	done
	python3 scripts/rtl_proof_files.py $(RTL_PROOF_REFERENCE)/$(TOWER_DESIGN) --root $(RTL_PROOF_REFERENCE) \
	  --defines "$(DEFINES)" > $(RTL_PROOF_REFERENCE)/$(TOWER_NAME).files
	python3 scripts/rtl_proof_files.py $(RTL_PROOF_REFERENCE)/$(TOP_DESIGN) --root $(RTL_PROOF_REFERENCE) \
	  --defines "$(DEFINES)" > $(RTL_PROOF_REFERENCE)/$(TOP_NAME).files
	@echo "rtl-proof: $(RTL_PROOF_REFERENCE) holds the twice-patched RTL"

# Own synthesis of the release 2.0 RTL, leaving the flow's netlists alone
$(RTL_PROOF_SYNTH)/$(TOWER_NAME).v: $(TOWER_RTL) $(TOWER_DESIGN) constraints/tpg_tower.sdc tools/synth.tcl \
                                    flow/common/$(PLATFORM).tcl
	$(call SYNTHESIZE,$(TOWER_NAME),$(PLATFORM),constraints/tpg_tower.sdc,$(TOWER_RTL),,,$@)

$(RTL_PROOF_SYNTH)/$(TOP_NAME).v: $(TOP_RTL) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl \
                                  flow/common/$(PLATFORM).tcl
	$(call SYNTHESIZE,$(TOP_NAME),$(PLATFORM),constraints/hcal_tpg.sdc,$(TOP_RTL),$(TOWER_NAME),,$@)

# Prove one level's netlist equal to both RTL versions, with scan_mode and
# scan_en free:
# $(call RTL_PROOF_LEVEL,level,release 2.0 sources,reference list,netlist,clocks,black boxes).
# The checker takes no RTL as its candidate, so the synthesized netlist stands
# between the two. A failed proof is only noted here, so that every proof
# runs, and RTL_PROOF_VERDICT fails on it.
define RTL_PROOF_LEVEL
	@mkdir -p $(RTL_PROOF_DIR)/$(1)
	@rm -f $(RTL_PROOF_DIR)/$(1)/release20.log $(RTL_PROOF_DIR)/$(1)/release15.log
	@echo "== rtl-proof: $(1), synthesized release 2.0 against the release 2.0 RTL"
	-$(call EQUIVALENCE,$(1),$(PLATFORM),$(2),$(4),$(basename $(4))/stages,$(RTL_PROOF_DIR)/$(1)/release20,$(5),,,$(6))
	@echo "== rtl-proof: $(1), synthesized release 2.0 against release 1.5's twice-patched RTL"
	-$(call EQUIVALENCE,$(1),$(PLATFORM),$$(cat $(3)),$(4),$(basename $(4))/stages,$(RTL_PROOF_DIR)/$(1)/release15,$(5),,,$(6))
endef

# Prove one level's release 2.0 RTL equal to the reference RTL itself, with
# the open tools, since the checker takes no RTL as its candidate:
# $(call RTL_PROOF_DIRECT_LEVEL,level,release 2.0 sources,reference list,folder,black boxes,title).
# Like the netlist proofs, a failure is only noted here.
define RTL_PROOF_DIRECT_LEVEL
	@rm -rf $(4) $(4).log
	@mkdir -p $(4)
	@echo "== rtl-proof: $(1), $(6) against release 1.5's twice-patched RTL, directly"
	-DIRECT_TOP=$(1) DIRECT_FILES="$(2)" DIRECT_REFERENCE="$$(cat $(3))" DIRECT_BLACKBOX="$(5)" \
	  DIRECT_DEFINES="$(DEFINES)" DIRECT_KIT=flow/common/$(PLATFORM).tcl DIRECT_THREADS=$(RTL_PROOF_THREADS) \
	  DIRECT_DIR=$(4) $(RTL_PROOF_YOSYS) -q -l $(4)/yosys.log -c scripts/rtl_proof_direct.tcl 2>&1 | tee $(4).log
endef

RTL_PROOF_DIRECT_TOWER = $(call RTL_PROOF_DIRECT_LEVEL,$(TOWER_NAME),$(TOWER_RTL),$(RTL_PROOF_REFERENCE)/$(TOWER_NAME).files,$(RTL_PROOF_DIRECT_DIR)/$(TOWER_NAME),,release 2.0 RTL)
RTL_PROOF_DIRECT_TOP = $(call RTL_PROOF_DIRECT_LEVEL,$(TOP_NAME),$(TOP_RTL),$(RTL_PROOF_REFERENCE)/$(TOP_NAME).files,$(RTL_PROOF_DIRECT_DIR)/$(TOP_NAME),$(TOWER_NAME),release 2.0 RTL)

# One line per level: $(call RTL_PROOF_VERDICT,levels,proofs). A netlist
# proof passes only on the checker's own pass line, the direct proof only on
# its script's, which follows the last equivalence.
define RTL_PROOF_VERDICT
	@status=0; failed=; logs=; \
	for level in $(1); do \
	  for step in $(2); do \
	    case $$step in \
	      direct) log=$(RTL_PROOF_DIRECT_DIR)/$$level.log; pass='^rtl-proof: direct PASS, ';; \
	      *) log=$(RTL_PROOF_DIR)/$$level/$$step.log; pass='^equiv: PASS';; \
	    esac; \
	    grep -q "$$pass" $$log 2> /dev/null || { failed="$$failed $$step"; logs="$$logs $$log"; }; \
	  done; \
	  if [ -z "$$failed" ]; then \
	    echo "rtl-proof: $$level PASS, release 2.0 RTL equals release 1.5's twice-patched RTL (proofs: $(2), CONFIG=$(CONFIG))"; \
	  else \
	    echo "rtl-proof: $$level FAIL, not proved:$$failed (logs:$$logs)"; status=1; \
	  fi; \
	  failed=; logs=; \
	done; \
	exit $$status
endef

RTL_PROOF_TOWER = $(call RTL_PROOF_LEVEL,$(TOWER_NAME),$(TOWER_RTL),$(RTL_PROOF_REFERENCE)/$(TOWER_NAME).files,$(RTL_PROOF_SYNTH)/$(TOWER_NAME).v,clk_core,)
RTL_PROOF_TOP = $(call RTL_PROOF_LEVEL,$(TOP_NAME),$(TOP_RTL),$(RTL_PROOF_REFERENCE)/$(TOP_NAME).files,$(RTL_PROOF_SYNTH)/$(TOP_NAME).v,$(RTL_PROOF_TOP_CLOCKS),$(TOWER_NAME))

rtl-proof: rtl-proof-reference $(RTL_PROOF_SYNTH)/$(TOWER_NAME).v $(RTL_PROOF_SYNTH)/$(TOP_NAME).v
	$(RTL_PROOF_TOWER)
	$(RTL_PROOF_TOP)
	$(RTL_PROOF_DIRECT_TOWER)
	$(RTL_PROOF_DIRECT_TOP)
	$(call RTL_PROOF_VERDICT,$(TOWER_NAME) $(TOP_NAME),release20 release15 direct)

rtl-proof-tower: rtl-proof-reference $(RTL_PROOF_SYNTH)/$(TOWER_NAME).v
	$(RTL_PROOF_TOWER)
	$(call RTL_PROOF_VERDICT,$(TOWER_NAME),release20 release15)

rtl-proof-top: rtl-proof-reference $(RTL_PROOF_SYNTH)/$(TOP_NAME).v
	$(RTL_PROOF_TOP)
	$(call RTL_PROOF_VERDICT,$(TOP_NAME),release20 release15)

rtl-proof-direct: rtl-proof-reference
	$(RTL_PROOF_DIRECT_TOWER)
	$(RTL_PROOF_DIRECT_TOP)
	$(call RTL_PROOF_VERDICT,$(TOWER_NAME) $(TOP_NAME),direct)

# Failure check: copies of the release 2.0 RTL with one change each of the
# patches reverted, which both proofs against release 1.5 must refuse. The sram
# mutant writes the coefficient SRAM in scan mode again (partition), the
# test_enable mutant puts the AHB slave's two clock gates back on scan_mode
# (top). The primitive formatter's gate does not serve for this, because its
# word is already zero whenever the gate is shut, so the extra clocks change
# nothing after reset and the checker ends undecided.
RTL_PROOF_MUTANTS := sram test_enable
RTL_PROOF_MUTANT_DIR := $(RTL_PROOF_DIR)/mutant
comma := ,
mutant_rtl = $(patsubst rtl/%,$(RTL_PROOF_MUTANT_DIR)/$(1)/rtl/%,$(2))

# Copy rtl/ and change exactly one line of one file:
# $(call RTL_PROOF_MUTATE,mutant,file below rtl/,sed script)
define RTL_PROOF_MUTATE
	@echo "== rtl-proof: mutant $(1), one line of rtl/$(2) reverted"
	rm -rf $(RTL_PROOF_MUTANT_DIR)/$(1)/rtl
	mkdir -p $(RTL_PROOF_MUTANT_DIR)/$(1)
	cp -R rtl $(RTL_PROOF_MUTANT_DIR)/$(1)/rtl
	sed -i '$(3)' $(RTL_PROOF_MUTANT_DIR)/$(1)/rtl/$(2)
	@changed=$$(diff rtl/$(2) $(RTL_PROOF_MUTANT_DIR)/$(1)/rtl/$(2) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	  echo "rtl-proof: FAIL, mutant $(1) changed $$changed lines of rtl/$(2), not one"; exit 1; \
	fi
	diff rtl/$(2) $(RTL_PROOF_MUTANT_DIR)/$(1)/rtl/$(2) || true
	touch $@
endef

$(RTL_PROOF_MUTANT_DIR)/sram/rtl.stamp: $(shell find rtl -type f) scripts/rtl_proof.mk
	$(call RTL_PROOF_MUTATE,sram,ihp/tpg_coef_ram.sv,s/assign macro_write = write & ~scan_mode;/assign macro_write = write;/)

$(RTL_PROOF_MUTANT_DIR)/test_enable/rtl.stamp: $(shell find rtl -type f) scripts/rtl_proof.mk
	$(call RTL_PROOF_MUTATE,test_enable,hcal_tpg.sv,/u_ahb_slave (/$(comma)/);/s/(scan_en)/(scan_mode)/)

$(RTL_PROOF_MUTANT_DIR)/sram/$(TOWER_NAME).v: $(RTL_PROOF_MUTANT_DIR)/sram/rtl.stamp constraints/tpg_tower.sdc tools/synth.tcl \
                                             flow/common/$(PLATFORM).tcl
	$(call SYNTHESIZE,$(TOWER_NAME),$(PLATFORM),constraints/tpg_tower.sdc,$(call mutant_rtl,sram,$(TOWER_RTL)),,,$@)

$(RTL_PROOF_MUTANT_DIR)/test_enable/$(TOP_NAME).v: $(RTL_PROOF_MUTANT_DIR)/test_enable/rtl.stamp constraints/hcal_tpg.sdc tools/synth.tcl \
                                                  flow/common/$(PLATFORM).tcl
	$(call SYNTHESIZE,$(TOP_NAME),$(PLATFORM),constraints/hcal_tpg.sdc,$(call mutant_rtl,test_enable,$(TOP_RTL)),$(TOWER_NAME),,$@)

# A mutant counts as caught only where the checker ends with 1 (not
# equivalent), and the direct proof leaves an equivalence unproven. An
# undecided, refused or broken proof leaves it uncaught.
define RTL_PROOF_MUTANT_RUN
	@rm -f $(RTL_PROOF_MUTANT_DIR)/$(1)/proof.log
	@echo "== rtl-proof: mutant $(1), its synthesis against release 1.5's twice-patched RTL"
	-$(call EQUIVALENCE,$(2),$(PLATFORM),$$(cat $(RTL_PROOF_REFERENCE)/$(2).files),$(RTL_PROOF_MUTANT_DIR)/$(1)/$(2).v,$(RTL_PROOF_MUTANT_DIR)/$(1)/$(2)/stages,$(RTL_PROOF_MUTANT_DIR)/$(1)/proof,$(3),,,$(4))
endef

# $(call RTL_PROOF_DIRECT_MUTANT_RUN,mutant,level,release 2.0 sources,black boxes)
RTL_PROOF_DIRECT_MUTANT_RUN = $(call RTL_PROOF_DIRECT_LEVEL,$(2),$(call mutant_rtl,$(1),$(3)),$(RTL_PROOF_REFERENCE)/$(2).files,$(RTL_PROOF_DIRECT_DIR)/mutant/$(1),$(4),mutant $(1))

rtl-proof-mutant: rtl-proof-reference $(RTL_PROOF_MUTANT_DIR)/sram/$(TOWER_NAME).v $(RTL_PROOF_MUTANT_DIR)/test_enable/$(TOP_NAME).v
	$(call RTL_PROOF_MUTANT_RUN,sram,$(TOWER_NAME),clk_core,)
	$(call RTL_PROOF_MUTANT_RUN,test_enable,$(TOP_NAME),$(RTL_PROOF_TOP_CLOCKS),$(TOWER_NAME))
	$(call RTL_PROOF_DIRECT_MUTANT_RUN,sram,$(TOWER_NAME),$(TOWER_RTL),)
	$(call RTL_PROOF_DIRECT_MUTANT_RUN,test_enable,$(TOP_NAME),$(TOP_RTL),$(TOWER_NAME))
	@status=0; \
	for mutant in $(RTL_PROOF_MUTANTS); do \
	  log=$(RTL_PROOF_MUTANT_DIR)/$$mutant/proof.log; \
	  if grep -q '^equiv: FAIL, .* ended with 1$$' $$log 2> /dev/null; then \
	    echo "rtl-proof: mutant $$mutant PASS, the netlist proof refuses it (not equivalent)"; \
	  else \
	    echo "rtl-proof: mutant $$mutant FAIL, the netlist proof did not refuse it: $$(tail -n 1 $$log 2> /dev/null)"; status=1; \
	  fi; \
	  log=$(RTL_PROOF_DIRECT_DIR)/mutant/$$mutant.log; \
	  found=$$(grep -m 1 '^rtl-proof: direct difference, ' $$log 2> /dev/null); \
	  if [ -n "$$found" ]; then \
	    echo "rtl-proof: mutant $$mutant PASS, the direct proof refuses it ($${found#*difference, })"; \
	  else \
	    echo "rtl-proof: mutant $$mutant FAIL, the direct proof did not refuse it: $$(tail -n 1 $$log 2> /dev/null)"; status=1; \
	  fi; \
	done; \
	exit $$status
