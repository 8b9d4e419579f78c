# =============================================================================
# r18.mk : release 1.8, release 1.7's pick rate mended in a new layout
# =============================================================================

# Release 1.5's patched copy with the patches of eco/r17 and eco/r18 on top,
# laid out by release 1.5's stages and its spare plan with release 1.7's
# settings and one of its own in build/r18, then moved between Vt flavours
# by release 1.6's stage. Each stage is the earlier release's own rule, run with this
# release's folders, patches and sign-off file.
R18_DIR     := build/r18
R18_PATCHES := $(sort $(wildcard eco/g1066/*.patch eco/r17/*.patch eco/r18/*.patch))
R18_TOML    := signoff/cfu_r18.toml
R18_MAKE    := $(MAKE) --no-print-directory G1066_DIR=$(R18_DIR) G1066_DESIGN=design_r18.json \
               G1066_PATCHES='$(R18_PATCHES)' G1066_TOML=$(R18_TOML) G1066_FLOW=flow/r18.tcl G1066_RELEASE=1.8 \
               LEAKAGE_DIR=$(R18_DIR)/leakage LEAKAGE_RELEASE=1.8 LEAKAGE_BEFORE=start LEAKAGE_KEEP_FANOUT=16 LEAKAGE_PICTURE=cfu_r18 LEAKAGE_TOML=$(R18_TOML) \
               LEAKAGE_START_CHECK=g1066-spare-gds LEAKAGE_ABSTRACT= \
               LEAKAGE_START_RUN='signoff run $(R18_TOML) -D layout=spare/results --only parasitics'

R18_STAGES  := source bench seeds synth place check-floorplan place-equivalence early cts route eco finish ports
R18_VT      := count gds views copy-views signoff check-release layout-checks map masters equivalence dft \
               leakage mask-list picture
R18_SLACK   := 0_ports 1_slvt 2_rvt final

.PHONY: $(R18_STAGES:%=r18-%) $(R18_VT:%=r18-%) $(R18_SLACK:%=r18-slack-%) r18-spare r18-copy-release

# Layout to the spare stage
$(R18_STAGES:%=r18-%):
	$(R18_MAKE) $(patsubst r18-%,g1066-%,$@)

r18-spare:
	$(R18_MAKE) g1066-spare-gds

# Vt stage, views, own checks and sign-off
$(R18_VT:%=r18-%):
	$(R18_MAKE) $(patsubst r18-%,leakage-%,$@)

$(R18_SLACK:%=r18-slack-%):
	$(R18_MAKE) $(patsubst r18-%,leakage-%,$@)

# Checksums, SDCs, mask list and spare map, after a release run
r18-copy-release:
	$(R18_MAKE) leakage-copy-release
	python3 scripts/spare_map.py $(R18_DIR)/leakage/results/final.def --plan $(R18_DIR)/spare/plan/spare_plan.txt \
	    --out views/release-1.8/spare_map.txt

