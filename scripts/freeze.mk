# RTL freeze of release 2.0

RELEASE_1_5 := 90ee5b4
FREEZE_BUILD := build/freeze
FREEZE_RELEASE := $(FREEZE_BUILD)/release_1_5
FREEZE_PATCHES := eco/defect_column.patch eco/defect_column_model.patch

# The case generator is left out of the model's comparison because the cases of 2.0 differ from
# those of 1.5 (edges and masking merged, packets made to show DEFECT). The RTL and the reference
# model must match exactly.
FREEZE_DIFF := diff -r -x __pycache__
freeze_compare = $(FREEZE_DIFF) $(FREEZE_RELEASE)/rtl $(1) && $(FREEZE_DIFF) -x gen_cases.py $(FREEZE_RELEASE)/model model

.PHONY: rtl-freeze rtl-freeze-fails release-1-5-patched defect-classes-fails

# Write rtl/ and model/ of release 1.5 and apply its two patches
release-1-5-patched:
	rm -rf $(FREEZE_RELEASE) && mkdir -p $(FREEZE_RELEASE)
	git archive $(RELEASE_1_5) rtl model $(FREEZE_PATCHES) | tar -x -C $(FREEZE_RELEASE)
	for patch_file in $(FREEZE_PATCHES); do \
	  patch -p1 -d $(FREEZE_RELEASE) --no-backup-if-mismatch < $(FREEZE_RELEASE)/$$patch_file || exit 1; \
	done

# Compare the working RTL and model with the patched copy of 1.5
rtl-freeze: release-1-5-patched
	@echo "rtl-freeze: rtl/ and model/ against $(FREEZE_RELEASE) (commit $(RELEASE_1_5), both patches)"
	$(call freeze_compare,rtl)
	@cmp -s $(FREEZE_RELEASE)/model/gen_cases.py model/gen_cases.py \
	  || echo "rtl-freeze: note: model/gen_cases.py differs from that of $(RELEASE_1_5), not compared"
	@echo "rtl-freeze PASS: rtl/ and the reference model equal commit $(RELEASE_1_5) with its $(FREEZE_PATCHES)"

# Show the comparison failing on a copy of rtl/ with DEFECT enabled by bit 14
FREEZE_CHANGED := $(FREEZE_BUILD)/changed_rtl
rtl-freeze-fails: release-1-5-patched
	rm -rf $(FREEZE_CHANGED) && cp -r rtl $(FREEZE_CHANGED)
	sed -i 's/defect_enable <= packet_payload\[15\];/defect_enable <= packet_payload[14];/' \
	  $(FREEZE_CHANGED)/rmsc_config.sv
	grep -q "defect_enable <= packet_payload\[14\];" $(FREEZE_CHANGED)/rmsc_config.sv
	! ($(call freeze_compare,$(FREEZE_CHANGED))) > $(FREEZE_BUILD)/changed_rtl.log
	grep "^diff .*rmsc_config.sv" $(FREEZE_BUILD)/changed_rtl.log
	@echo "rtl-freeze-fails: a copy of rtl/ with one character changed fails the comparison, as it must"

# The DEFECT class check must fail when the step stripe's write leaves bit 15 clear (--break)
DEFECT_CLASSES := $(FREEZE_BUILD)/defect_classes
defect-classes-fails:
	mkdir -p $(DEFECT_CLASSES)
	! python3 model/gen_cases.py --only defects --break --out $(DEFECT_CLASSES) > $(DEFECT_CLASSES)/defects.log
	grep "^FAIL  defects: stripe 8 against stripe 7 differs at no column" $(DEFECT_CLASSES)/defects.log
	grep "^FAIL  defects: stripe 8 against stripe 9 differs at no column" $(DEFECT_CLASSES)/defects.log

# Prove the synthesized netlist of 2.0 equal to the patched RTL of 1.5
.PHONY: rtl-freeze-equivalence rtl-freeze-equivalence-fails
rtl-freeze-equivalence: release-1-5-patched $(SYNTH_DIR)/done
	$(call run_release_equivalence,$(realpath $(BUILD))/freeze_equivalence, \
	  $(addprefix $(realpath $(FREEZE_RELEASE))/,$(RTL_FILES)),0)

# Show the proof failing on that RTL with the reset inverted
FREEZE_BAD := $(FREEZE_BUILD)/release_1_5_bad
rtl-freeze-equivalence-fails: release-1-5-patched $(SYNTH_DIR)/done
	rm -rf $(FREEZE_BAD) && cp -r $(FREEZE_RELEASE) $(FREEZE_BAD)
	sed -i 's/  assign rst = !rst_n_q;/  assign rst = rst_n_q;/' $(FREEZE_BAD)/rtl/rmsc_reset.sv
	grep -q "  assign rst = rst_n_q;" $(FREEZE_BAD)/rtl/rmsc_reset.sv
	$(call run_release_equivalence,$(realpath $(BUILD))/freeze_equivalence_fails, \
	  $(addprefix $(realpath $(dir $(FREEZE_BUILD)))/freeze/release_1_5_bad/,$(RTL_FILES)),1)
