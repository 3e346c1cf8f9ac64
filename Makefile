SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES ?= 8
OPENROAD ?= openroad

KIT := build/kit
SLICE := build/adm_slice
SLICE_JSON := designs/adm_slice.json

# Simulation models of the kit macros stay out of synthesis: the Liberty views stand for them.
json_list = $(shell python3 -c 'import json,sys; d=json.load(open("$(1)")); print(" ".join(f for f in d.get("$(2)",[]) if not f.startswith("models/")))' 2>/dev/null)
SLICE_RTL ?= $(call json_list,$(SLICE_JSON),files)
SLICE_MACROS ?= fakeregfile_64x64 fakeram_256x64

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line. DFFHQx4 has no scan
# twin, so plain flops must map to DFFHQN.
# Empty: the floorplan is sized from the synthesized cell area. A number (um2) stands in for it.
CELL_AREA_ESTIMATE ?=

DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all kit synth floorplan tapcell pdn scan global_place legal place picture slice check-withdrawn check-floorplan check-supply early test-checks model bench xcheck bank-map ci clean-slice FORCE
all: place

# CONTENT DIGESTS
# A stage depends on a digest of its inputs, which is rewritten only when their content changes, so
# make redoes a stage on new content and never on a new date alone. Each make writes its own
# temporary file, because CI runs the slice's checks as several makes at once over the same stages.
define digest
$(SLICE)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

# KIT SETUP
$(KIT)/macros.mk: FORCE
	tclsh scripts/kit_setup.tcl $(KIT)

kit: $(KIT)/macros.mk

# SYNTHESIS
SYNTH_DIR := $(SLICE)/synth
ORFS_SLICE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/adm_slice/config.mk WORK_HOME=$(SYNTH_DIR)/orfs \
	SLICE_RTL="$(SLICE_RTL)" SLICE_MACROS="$(SLICE_MACROS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES)

$(eval $(call digest,synth,$(SLICE_RTL) flow/adm_slice/config.mk flow/adm_slice/canonicalize.tcl constraints/adm_slice.func.sdc $(KIT)/macros.mk,$(SLICE_MACROS) $(DONT_USE_CELLS)))

$(SYNTH_DIR)/1_synth.v: $(SLICE)/digest/synth
	@test -n "$(SLICE_RTL)" || { echo "no RTL listed in $(SLICE_JSON)"; exit 1; }
	@for name in $(SLICE_MACROS); do grep -q "^KIT_LEF.$$name " $(KIT)/macros.mk || { echo "$$name is not in the kit list"; exit 1; }; done
	rm -rf $(SYNTH_DIR)/orfs
	mkdir -p $(SYNTH_DIR)
	$(ORFS_SLICE) do-yosys-canonicalize do-yosys 2>&1 | tail -40
	cp $(SYNTH_DIR)/orfs/reports/asap7/adm_slice/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	cp $(SYNTH_DIR)/orfs/results/asap7/adm_slice/base/1_2_yosys.v $@
	scripts/check_withdrawn_macro.sh $@ || { rm -f $@; exit 1; }

synth: $(SYNTH_DIR)/1_synth.v

# OPENROAD STAGES
# Each stage reads the previous stage's database and writes its own, with its log beside it.
STAGE_ENV = DESIGN=adm_slice KIT=$(KIT) MACROS="$(SLICE_MACROS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SDC=constraints/adm_slice.func.sdc NUM_CORES=$(NUM_CORES) CELL_AREA_ESTIMATE="$(CELL_AREA_ESTIMATE)"
run_stage = mkdir -p $(dir $(3)) && $(STAGE_ENV) INPUT=$(2) OUTPUT=$(3) \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/adm_slice/$(1).tcl 2>&1 | tee $(basename $(3)).log

COMMON := flow/adm_slice/common.tcl flow/common/setup.tcl $(KIT)/macros.mk constraints/adm_slice.func.sdc

$(eval $(call digest,floorplan,$(SYNTH_DIR)/1_synth.v flow/adm_slice/floorplan.tcl flow/common/floorplan.tcl $(COMMON),$(SLICE_MACROS) $(CELL_AREA_ESTIMATE)))
$(SLICE)/floorplan/2_1_floorplan.odb: $(SLICE)/digest/floorplan
	$(call run_stage,floorplan,$(SYNTH_DIR)/1_synth.v,$@)

$(eval $(call digest,tapcell,$(SLICE)/floorplan/2_1_floorplan.odb flow/adm_slice/tapcell.tcl flow/common/floorplan.tcl $(COMMON)))
$(SLICE)/floorplan/2_2_tapcell.odb: $(SLICE)/digest/tapcell
	$(call run_stage,tapcell,$(SLICE)/floorplan/2_1_floorplan.odb,$@)

$(eval $(call digest,pdn,$(SLICE)/floorplan/2_2_tapcell.odb flow/adm_slice/pdn.tcl $(COMMON)))
$(SLICE)/floorplan/2_3_pdn.odb: $(SLICE)/digest/pdn
	$(call run_stage,pdn,$(SLICE)/floorplan/2_2_tapcell.odb,$@)

$(eval $(call digest,scan,$(SLICE)/floorplan/2_3_pdn.odb flow/adm_slice/scan_swap.tcl flow/common/scan.tcl $(COMMON)))
$(SLICE)/floorplan/2_4_scan.odb: $(SLICE)/digest/scan
	$(call run_stage,scan_swap,$(SLICE)/floorplan/2_3_pdn.odb,$@)

$(eval $(call digest,global_place,$(SLICE)/floorplan/2_4_scan.odb flow/adm_slice/global_place.tcl flow/adm_slice/scan_stitch.tcl flow/common/scan.tcl $(COMMON)))
$(SLICE)/place/3_1_global_place.odb: $(SLICE)/digest/global_place
	$(call run_stage,global_place,$(SLICE)/floorplan/2_4_scan.odb,$@)

$(eval $(call digest,place,$(SLICE)/place/3_1_global_place.odb flow/adm_slice/detail_place.tcl flow/adm_slice/path_summary.tcl $(COMMON)))
$(SLICE)/place/3_place.odb: $(SLICE)/digest/place
	$(call run_stage,detail_place,$(SLICE)/place/3_1_global_place.odb,$@)

# The GUI draws offscreen.
$(eval $(call digest,picture,$(SLICE)/place/3_place.odb flow/adm_slice/image.tcl))
$(SLICE)/place/3_place.png: $(SLICE)/digest/picture
	INPUT=$(SLICE)/place/3_place.odb OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/adm_slice/image.tcl

$(eval $(call digest,legal,$(SLICE)/place/3_1_global_place.odb flow/adm_slice/legalize.tcl $(COMMON)))
$(SLICE)/place/3_1_legal.odb: $(SLICE)/digest/legal
	$(call run_stage,legalize,$(SLICE)/place/3_1_global_place.odb,$@)

floorplan: $(SLICE)/floorplan/2_1_floorplan.odb
tapcell: $(SLICE)/floorplan/2_2_tapcell.odb
pdn: $(SLICE)/floorplan/2_3_pdn.odb
scan: $(SLICE)/floorplan/2_4_scan.odb
global_place: $(SLICE)/place/3_1_global_place.odb
place: $(SLICE)/place/3_place.odb
legal: $(SLICE)/place/3_1_legal.odb
picture: $(SLICE)/place/3_place.png
slice: place picture

# CHECKS
# The checks read the placed slice unless CHECK_DB names another stage (CI stops at global placement).
CHECK_DB ?= $(SLICE)/place/3_place.odb

check-floorplan: $(CHECK_DB)
	PLACED=$(CHECK_DB) FLOW_DIR=flow/adm_slice $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-supply: $(CHECK_DB)
	DATABASE=$(CHECK_DB) $(OPENROAD) -exit -no_init scripts/check_supply.tcl

early: $(CHECK_DB)
	signoff run signoff/adm_slice.toml --early $(CHECK_DB) --out build/signoff_early_slice

# Each check must fail on its bad case.
test-checks: $(CHECK_DB) $(SLICE)/place/3_1_global_place.odb
	mkdir -p $(SLICE)/test
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.def
	scripts/check_withdrawn_macro.sh tests/cases/withdrawn_clean.v
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_clean.v $(SLICE)/test/missing.v > $(SLICE)/test/withdrawn_missing.log
	grep -q '^FAIL $(SLICE)/test/missing.v: missing' $(SLICE)/test/withdrawn_missing.log
	PLACED=$(CHECK_DB) DAMAGED=$(SLICE)/test/damaged.odb $(OPENROAD) -exit -no_init tests/cases/floorplan_damage.tcl
	! PLACED=$(SLICE)/test/damaged.odb FLOW_DIR=flow/adm_slice $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	! DATABASE=$(CHECK_DB) CUT=any $(OPENROAD) -exit -no_init scripts/check_supply.tcl
	! DATABASE=$(SLICE)/place/3_1_global_place.odb $(OPENROAD) -exit -no_init scripts/check_supply.tcl > $(SLICE)/test/supply_unlegalized.log 2>&1
	grep -q 'PSM-0069' $(SLICE)/test/supply_unlegalized.log
	! tclsh scripts/bank_map.tcl -bank '$$p & 3' -output $(SLICE)/test/bank_map_wrong.rst
	rm -rf $(SLICE)/test/xcheck_rtl && cp -r rtl $(SLICE)/test/xcheck_rtl
	patch -s -d $(SLICE)/test/xcheck_rtl -p1 < tests/cases/xcheck_unknown_last.patch
	! bash scripts/xcheck.sh $(SLICE)/test/xcheck_rtl

# VERIFICATION
# Protocol models run outside CI; the bench and the four-state check run in it.
model:
	$(MAKE) -C model

bench:
	signoff run signoff/adm_top.toml --only lock,design,bench --out build/signoff_bench

xcheck:
	bash scripts/xcheck.sh

bank-map:
	tclsh scripts/bank_map.tcl -output build/bank_map.rst
	cmp build/bank_map.rst doc/bank_map.rst

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean-slice:
	rm -rf $(SLICE)

FORCE:
include flow/adm_top/top.mk
include flow/adm_slice/backend.mk
include flow/handoff.mk

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each level, and the own checks
# of the targets that the command does not measure. It takes hours and stays out of CI. A failing
# own check is reported and the rest still run, so that one run shows every miss.
# The sign-off runs come last and run alone, on 14 cores.
# The back ends of both levels start no placement, so each level's placement is named first. The
# slice is built by a make of its own ahead of the top's, whose make is told to take the routed
# slice's abstract and views (SLICE_SOURCE=routed): one make over both levels would choose the
# slice's stand-ins when it starts, before the slice exists.
OWN_CHECKS := check-clock-tree check-vt-share check-layers check-scan-shift top-check-scan-shift check-withdrawn top-check \
	top-flat-timing xcheck bank-map
# Each of them on its own bad input, where the check itself must fail. The flat check also runs on
# its own small chip (test-flat-timing), where it must pass as it is and miss on each bad input.
OWN_CHECK_TESTS := test-checks test-backend-checks top-test-checks top-check-scan-shift-cut test-flat-timing \
	top-flat-timing-damaged
.PHONY: signoff
signoff:
	$(MAKE) place backend
	$(MAKE) SLICE_SOURCE=routed top-place views top-finish top-gds
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; done; \
	for test in $(OWN_CHECK_TESTS); do $(MAKE) $$test || { echo "own check test $$test failed"; status=1; }; done; \
	signoff run signoff/adm_slice.toml -j 14 --out build/signoff_slice || status=1; \
	signoff run signoff/adm_top.toml -j 14 --out build/signoff_top || status=1; \
	exit $$status
