# Kit copy, synthesis of both levels and the withdrawn-macro check

KIT_DIR := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.stamp
SYNTH_DIR := $(BUILD)/synth
WITHDRAWN_CHECK := python3 scripts/check_withdrawn_macro.py

.PHONY: kit synth synth-slice synth-top equiv-slice equiv-top check-withdrawn check-withdrawn-case synth-always test

# Kit copy without the withdrawn macro
# The script rewrites the stamp only when the platform or the script changed, so
# synthesis reruns only then.
kit: $(KIT_STAMP)
$(KIT_STAMP): synth-always
	python3 flow/kit/setup.py --out $(KIT_DIR)

# Synthesis
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/vrc_slice/synth.v
synth-top: $(SYNTH_DIR)/vrc_top/synth.v

synth_sources_vrc_slice = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
synth_sources_vrc_top = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/slice/vrc_slice.sv

# Content hash of every input, rewritten only when it differs
$(SYNTH_DIR)/%/inputs.sha: $(KIT_STAMP) synth-always
	mkdir -p $(@D)
	sha256sum $(synth_sources_$*) constraints/$*_func.sdc constraints/margins.sdc \
	  tools/synth.tcl /opt/signoff/sdc.tcl $(KIT_STAMP) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha
	rm -f $@
	$(SYNTH) tools/synth.tcl $* $(@D) $(KIT_DIR) $(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	$(WITHDRAWN_CHECK) $@ || { rm -f $@; exit 1; }
	cat $(@D)/vt.txt

# Equivalence of each netlist with its RTL
equiv-slice: $(SYNTH_DIR)/vrc_slice/synth.v
equiv-top: $(SYNTH_DIR)/vrc_top/synth.v
equiv-slice equiv-top:
	$(EQUIV_PROVE) $(notdir $(<D)) --netlist $< --stages $(<D)/stages \
	  --out $(SYNTH_DIR)/equiv/$(notdir $(<D)) --kit $(KIT_DIR) --threads $(THREADS)

# Withdrawn macro in any netlist or layout that the build wrote
check-withdrawn:
	files=$$(find $(BUILD)/ -path $(BUILD)/kit -prune -o -type f \
	  \( -name '*.v' -o -name '*.v.gz' -o -name '*.def' -o -name '*.def.gz' \) -print | sort); \
	if [ -z "$$files" ]; then echo "check-withdrawn: no netlist under $(BUILD)"; exit 1; fi; \
	$(WITHDRAWN_CHECK) $$files

# The check must reject a netlist that names the macro
check-withdrawn-case:
	if $(WITHDRAWN_CHECK) tests/cases/withdrawn_macro.v; then \
	  echo "check-withdrawn-case: the bad netlist passed"; exit 1; fi

test: check-withdrawn-case

synth-always:

.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha
