# =============================================================================
# r17.mk : release 1.7, release 1.6's function mended in a new layout
# =============================================================================

# Release 1.5's patched copy with the patches of eco/r17 on top, laid out by
# release 1.5's stages and its spare plan in build/r17, then moved between
# Vt flavours by release 1.6's stage. Each stage is the earlier release's
# own rule, run with this release's folders, patches and sign-off file.
R17_DIR     := build/r17
R17_PATCHES := $(sort $(wildcard eco/g1066/*.patch eco/r17/*.patch))
R17_TOML    := signoff/cfu_r17.toml
R17_MAKE    := $(MAKE) --no-print-directory G1066_DIR=$(R17_DIR) G1066_DESIGN=design_r17.json \
               G1066_PATCHES='$(R17_PATCHES)' G1066_TOML=$(R17_TOML) G1066_FLOW=flow/r17.tcl G1066_RELEASE=1.7 \
               LEAKAGE_DIR=$(R17_DIR)/leakage LEAKAGE_RELEASE=1.7 LEAKAGE_BEFORE=start LEAKAGE_KEEP_FANOUT=16 LEAKAGE_PICTURE=cfu_r17 LEAKAGE_TOML=$(R17_TOML) \
               LEAKAGE_START_CHECK=g1066-spare-gds LEAKAGE_ABSTRACT= \
               LEAKAGE_START_RUN='signoff run $(R17_TOML) -D layout=spare/results --only parasitics'

R17_STAGES  := source bench seeds synth place check-floorplan place-equivalence early cts route eco finish ports
R17_VT      := count gds views copy-views signoff check-release layout-checks map masters equivalence dft \
               leakage mask-list picture
R17_SLACK   := 0_ports 1_slvt 2_rvt final

.PHONY: $(R17_STAGES:%=r17-%) $(R17_VT:%=r17-%) $(R17_SLACK:%=r17-slack-%) r17-spare r17-copy-release

# Layout to the spare stage
$(R17_STAGES:%=r17-%):
	$(R17_MAKE) $(patsubst r17-%,g1066-%,$@)

r17-spare:
	$(R17_MAKE) g1066-spare-gds

# Vt stage, views, own checks and sign-off
$(R17_VT:%=r17-%):
	$(R17_MAKE) $(patsubst r17-%,leakage-%,$@)

$(R17_SLACK:%=r17-slack-%):
	$(R17_MAKE) $(patsubst r17-%,leakage-%,$@)

# Checksums, SDCs, mask list and spare map, after a release run
r17-copy-release:
	$(R17_MAKE) leakage-copy-release
	python3 scripts/spare_map.py $(R17_DIR)/leakage/results/final.def --plan $(R17_DIR)/spare/plan/spare_plan.txt \
	    --out views/release-1.7/spare_map.txt

