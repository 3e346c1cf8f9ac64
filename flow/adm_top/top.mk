# Read after the main Makefile, which gives KIT, DONT_USE_CELLS, OPENROAD, json_list and FORCE.
TOP := build/adm_top
TOP_JSON := design.json
TOP_CORES := 4
TOP_RTL ?= $(call json_list,$(TOP_JSON),files)
TOP_MACROS ?= fakeregfile_64x64 fakeram_256x64

.PHONY: top-synth top-early top-abstract top-floorplan top-tapcell top-place

# CONTENT DIGESTS
define top_digest
$(TOP)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of top $(1) changed"; fi
endef

# SYNTHESIS
TOP_SYNTH := $(TOP)/synth
ORFS_TOP := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/adm_top/config.mk WORK_HOME=$(TOP_SYNTH)/orfs \
	TOP_RTL="$(TOP_RTL)" TOP_MACROS="$(TOP_MACROS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(TOP_CORES)

$(eval $(call top_digest,synth,$(TOP_RTL) flow/adm_top/config.mk flow/adm_top/canonicalize.tcl constraints/adm_top.func.sdc $(KIT)/macros.mk,$(TOP_MACROS) $(DONT_USE_CELLS)))

$(TOP_SYNTH)/1_synth.v: $(TOP)/digest/synth
	@test -n "$(TOP_RTL)" || { echo "no RTL listed in $(TOP_JSON)"; exit 1; }
	@for name in $(TOP_MACROS); do grep -q "^KIT_LEF.$$name " $(KIT)/macros.mk || { echo "$$name is not in the kit list"; exit 1; }; done
	rm -rf $(TOP_SYNTH)/orfs
	mkdir -p $(TOP_SYNTH)
	$(ORFS_TOP) do-yosys-canonicalize do-yosys 2>&1 | tail -40
	cp $(TOP_SYNTH)/orfs/reports/asap7/adm_top/base/synth_stat.txt $(TOP_SYNTH)/synth_stat.txt
	cp $(TOP_SYNTH)/orfs/results/asap7/adm_top/base/1_2_yosys.v $@
	@for index in 0 1 2 3 4 5 6 7; do grep -q "^ *adm_slice u_slice_$$index (" $@ || { echo "u_slice_$$index is not a plain adm_slice instance in $@"; rm -f $@; exit 1; }; done
	@! grep -q "^module adm_slice" $@ || { echo "adm_slice was synthesized into the top netlist"; rm -f $@; exit 1; }
	scripts/check_withdrawn_macro.sh $@ || { rm -f $@; exit 1; }

top-synth: $(TOP_SYNTH)/1_synth.v

# EARLY SIGN-OFF
top-early: $(TOP_SYNTH)/1_synth.v
	signoff run signoff/adm_top.toml --early $(TOP_SYNTH)/1_synth.v --out build/signoff_early_top

# SLICE ABSTRACT
# The routed slice's own abstract once the slice flow has written its views. Until then one is
# written from the slice's placed database, so the top floorplan follows the slice's outline and
# pins. The database is hashed here but is no prerequisite, so a top target never starts the slice
# flow.
SLICE_PLACED := build/adm_slice/place/3_place.odb
SLICE_ROUTED_LEF := $(SLICE)/final/adm_slice.lef
SLICE_PLACED_LEF := $(TOP)/slice_abstract/adm_slice.lef
# make reads the folder once, when it starts, so a make that also builds the slice would take the
# stand-ins for the whole top. SLICE_SOURCE=routed names the routed slice's abstract and views
# whether they exist yet or not, and make signoff gives it to the top's make.
SLICE_SOURCE ?=
ifeq ($(SLICE_SOURCE),routed)
SLICE_LEF := $(SLICE_ROUTED_LEF)
else ifeq ($(SLICE_SOURCE),)
SLICE_LEF := $(if $(wildcard $(SLICE_ROUTED_LEF)),$(SLICE_ROUTED_LEF),$(SLICE_PLACED_LEF))
else
$(error SLICE_SOURCE is routed or empty, not $(SLICE_SOURCE))
endif

$(TOP)/digest/abstract: flow/adm_top/abstract.tcl FORCE
	@test -s $(SLICE_PLACED) || { echo "$(SLICE_PLACED) is missing: run the slice flow first"; exit 1; }
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(SLICE_PLACED) flow/adm_top/abstract.tcl > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of top abstract changed"; fi

$(SLICE_PLACED_LEF): $(TOP)/digest/abstract
	mkdir -p $(@D)
	INPUT=$(SLICE_PLACED) OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(TOP_CORES) flow/adm_top/abstract.tcl 2>&1 | tee $(basename $@).log

top-abstract: $(SLICE_PLACED_LEF)

# OPENROAD STAGES
TOP_STAGE_ENV = DESIGN=adm_top SLICE_LEF=$(SLICE_LEF) DONT_USE_CELLS="$(DONT_USE_CELLS)" SDC=constraints/adm_top.func.sdc
run_top_stage = mkdir -p $(dir $(3)) && $(TOP_STAGE_ENV) INPUT=$(2) OUTPUT=$(3) \
	$(OPENROAD) -exit -no_init -threads $(TOP_CORES) flow/adm_top/$(1).tcl 2>&1 | tee $(basename $(3)).log

TOP_COMMON := flow/adm_top/common.tcl flow/common/setup.tcl $(SLICE_LEF) constraints/adm_top.func.sdc

$(eval $(call top_digest,floorplan,$(TOP_SYNTH)/1_synth.v flow/adm_top/floorplan.tcl flow/common/floorplan.tcl $(TOP_COMMON)))
$(TOP)/floorplan/2_1_floorplan.odb: $(TOP)/digest/floorplan
	$(call run_top_stage,floorplan,$(TOP_SYNTH)/1_synth.v,$@)

$(eval $(call top_digest,tapcell,$(TOP)/floorplan/2_1_floorplan.odb flow/adm_top/tapcell.tcl flow/common/floorplan.tcl $(TOP_COMMON)))
$(TOP)/floorplan/2_2_tapcell.odb: $(TOP)/digest/tapcell
	$(call run_top_stage,tapcell,$(TOP)/floorplan/2_1_floorplan.odb,$@)

$(eval $(call top_digest,place,$(TOP)/floorplan/2_2_tapcell.odb flow/adm_top/place.tcl flow/adm_top/scan_swap.tcl flow/adm_top/scan_stitch.tcl flow/common/scan.tcl $(TOP_COMMON)))
$(TOP)/place/3_place.odb: $(TOP)/digest/place
	$(call run_top_stage,place,$(TOP)/floorplan/2_2_tapcell.odb,$@)

top-floorplan: $(TOP)/floorplan/2_1_floorplan.odb
top-tapcell: $(TOP)/floorplan/2_2_tapcell.odb
top-place: $(TOP)/place/3_place.odb

# SLICE TIMING VIEWS
# The routed slice's views (one corner a session) once the slice flow has written them. Until then
# stand-ins are made from the abstract and the slice's port budgets, with SLICE_LATENCY as its
# insertion at SS; the FF stand-in takes half of every SS figure.
SLICE_VIEWS := $(TOP)/slice_views
SLICE_LATENCY ?= 280
SLICE_ROUTED_SLOW := $(SLICE)/final/adm_slice_slow.lib
SLICE_ROUTED_FAST := $(SLICE)/final/adm_slice_fast.lib
ifneq ($(SLICE_SOURCE)$(wildcard $(SLICE_ROUTED_SLOW)),)
SLICE_LIB_SLOW ?= $(SLICE_ROUTED_SLOW)
SLICE_LIB_FAST ?= $(SLICE_ROUTED_FAST)
else
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/adm_slice_SS.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/adm_slice_FF.lib
endif
SLICE_SDC := constraints/adm_slice.func.sdc
SLICE_PLACEHOLDER := python3 scripts/slice_timing_placeholder.py --lef $(SLICE_LEF) --sdc $(SLICE_SDC) --latency $(SLICE_LATENCY)

$(eval $(call top_digest,slice_views,$(SLICE_LEF) $(SLICE_SDC) scripts/slice_timing_placeholder.py,$(SLICE_LATENCY)))
$(SLICE_VIEWS)/adm_slice_SS.lib: $(TOP)/digest/slice_views
	mkdir -p $(@D)
	$(SLICE_PLACEHOLDER) --corner SS --outputs late --output $@

$(SLICE_VIEWS)/adm_slice_FF.lib: $(TOP)/digest/slice_views
	mkdir -p $(@D)
	$(SLICE_PLACEHOLDER) --corner FF --scale 0.5 --outputs early --output $@

# BACK END
# Eight threads a stage, pinned so that a stage repeats exactly. The detailed routes run alone in
# make signoff and take most of its time, so they get 14 of the 15 cores.
TOP_THREADS := 8
TOP_ROUTE_THREADS := 14
TOP_BACKEND_ENV = $(TOP_STAGE_ENV) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SLICE_LATENCY=$(SLICE_LATENCY)
run_backend_stage = mkdir -p $(dir $(3)) && $(TOP_BACKEND_ENV) INPUT=$(2) OUTPUT=$(3) \
	$(OPENROAD) -exit -no_init -threads $(if $(filter detail_route repair_route,$(1)),$(TOP_ROUTE_THREADS),$(TOP_THREADS)) \
	flow/adm_top/$(1).tcl 2>&1 | tee $(basename $(3))$(4).log

TOP_BACKEND := $(TOP_COMMON) flow/adm_top/backend.tcl $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

# The placed database is hashed but is no prerequisite, so no back-end target starts synthesis or
# placement again.
TOP_PLACED := $(TOP)/place/3_place.odb

$(TOP)/digest/pdn: FORCE
	@test -s $(TOP_PLACED) || { echo "$(TOP_PLACED) is missing: run make top-place first"; exit 1; }
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(TOP_PLACED) flow/adm_top/pdn.tcl flow/adm_top/common.tcl flow/common/setup.tcl > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of top pdn changed"; fi

$(TOP)/pdn/3_pdn.odb: $(TOP)/digest/pdn
	$(call run_backend_stage,pdn,$(TOP_PLACED),$@)

$(eval $(call top_digest,cts,$(TOP)/pdn/3_pdn.odb flow/adm_top/cts.tcl flow/adm_top/clock_estimate.tcl flow/adm_top/lanes.tcl $(TOP_BACKEND)))
$(TOP)/cts/4_cts.odb: $(TOP)/digest/cts
	$(call run_backend_stage,cts,$(TOP)/pdn/3_pdn.odb,$@)

$(eval $(call top_digest,global_route,$(TOP)/cts/4_cts.odb flow/adm_top/global_route.tcl $(TOP_BACKEND)))
$(TOP)/route/5_1_grt.odb: $(TOP)/digest/global_route
	$(call run_backend_stage,global_route,$(TOP)/cts/4_cts.odb,$@)

$(eval $(call top_digest,detail_route,$(TOP)/route/5_1_grt.odb flow/adm_top/detail_route.tcl $(TOP_BACKEND)))
$(TOP)/route/5_2_route.odb: $(TOP)/digest/detail_route
	$(call run_backend_stage,detail_route,$(TOP)/route/5_1_grt.odb,$@)

# REPAIR ON THE ROUTED DATABASE
# Slew and hold are repaired on the extracted routed top, sizing first, and the mgmt_clk port gets
# its repeaters; the changed nets are routed again around the kept wires. The extraction runs in a
# session of its own, as does the route. The router routes the new nets around the kept wires in
# its first passes and then repairs the shorts that they leave by routing their neighbours again,
# which in the pool unit made nets longer that had met the slew limit (top-repair-68a78b5). A
# second round repairs those on the extraction of the first round's route, and a third what the
# second's route leaves; a round with nothing to repair starts no router. An extraction writes
# its log as ROUTE_extract.log, beside the route's own ROUTE.log.
$(eval $(call top_digest,route_parasitics,$(TOP)/route/5_2_route.odb flow/adm_top/extract.tcl flow/adm_top/common.tcl flow/common/setup.tcl))
$(TOP)/route/5_2_route.spef: $(TOP)/digest/route_parasitics
	$(call run_backend_stage,extract,$(TOP)/route/5_2_route.odb,$@,_extract)

# $(1) round, $(2) routed database it repairs, $(3) that database's extraction, $(4) placed output,
# $(5) routed output. The route can stop with DRT-1231 on a pin that the repair never touched. Each
# such pin's net then loses its wire as well, and the route starts again, three times at most.
define top_repair_round
$$(eval $$(call top_digest,$(1),$(2) $(3) flow/adm_top/repair.tcl flow/adm_top/long_nets.tcl flow/common/repair.tcl $$(TOP_BACKEND)))
$(4): $$(TOP)/digest/$(1)
	mkdir -p $$(@D) && $$(TOP_BACKEND_ENV) INPUT=$(2) SPEF=$(3) OUTPUT=$$@ \
		$$(OPENROAD) -exit -no_init -threads $$(TOP_THREADS) flow/adm_top/repair.tcl 2>&1 | tee $$(basename $$@).log

$$(eval $$(call top_digest,$(1)_route,$(4) flow/adm_top/repair_route.tcl flow/common/route.tcl $$(TOP_BACKEND)))
$(5): $$(TOP)/digest/$(1)_route
	rm -f $$(basename $$@).stops
	export STOPS=$$(basename $$@).stops; for attempt in 1 2 3; do \
		if $$(call run_backend_stage,repair_route,$(4),$$@); then exit 0; fi; \
		cp $$(basename $$@).log $$(basename $$@).attempt$$$$attempt.log; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$(basename $$@).log > $$(basename $$@).stops.new; \
		test -s $$(basename $$@).stops.new || exit 1; \
		cat $$(basename $$@).stops.new >> $$(basename $$@).stops; rm $$(basename $$@).stops.new; \
	done; exit 1
endef

$(eval $(call top_repair_round,repair,$(TOP)/route/5_2_route.odb,$(TOP)/route/5_2_route.spef,$(TOP)/route/5_3_repair_placed.odb,$(TOP)/route/5_3_repair.odb))

$(eval $(call top_digest,repair_parasitics,$(TOP)/route/5_3_repair.odb flow/adm_top/extract.tcl flow/adm_top/common.tcl flow/common/setup.tcl))
$(TOP)/route/5_3_repair.spef: $(TOP)/digest/repair_parasitics
	$(call run_backend_stage,extract,$(TOP)/route/5_3_repair.odb,$@,_extract)

$(eval $(call top_repair_round,repair2,$(TOP)/route/5_3_repair.odb,$(TOP)/route/5_3_repair.spef,$(TOP)/route/5_4_repair2_placed.odb,$(TOP)/route/5_4_repair2.odb))

$(eval $(call top_digest,repair2_parasitics,$(TOP)/route/5_4_repair2.odb flow/adm_top/extract.tcl flow/adm_top/common.tcl flow/common/setup.tcl))
$(TOP)/route/5_4_repair2.spef: $(TOP)/digest/repair2_parasitics
	$(call run_backend_stage,extract,$(TOP)/route/5_4_repair2.odb,$@,_extract)

$(eval $(call top_repair_round,repair3,$(TOP)/route/5_4_repair2.odb,$(TOP)/route/5_4_repair2.spef,$(TOP)/route/5_5_repair3_placed.odb,$(TOP)/route/5_5_repair3.odb))

$(eval $(call top_digest,finish,$(TOP)/route/5_5_repair3.odb flow/adm_top/finish.tcl flow/common/finish.tcl $(TOP_BACKEND)))
$(TOP)/final/6_final.odb: $(TOP)/digest/finish
	$(call run_backend_stage,finish,$(TOP)/route/5_5_repair3.odb,$@)

# GDS
# The slice's layout is merged once the slice flow has streamed it; until then the merge stops on the
# empty adm_slice cell. The SRAMs inside the slice have no layout in the kit.
SLICE_GDS ?= build/adm_slice/final/6_final.gds
TOP_CELL_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(SLICE_LEF)

# The technology names its LEFs by absolute path: relative ones count from the DEF's folder, and a
# wrong one loses every via with a warning only.
$(TOP)/final/klayout.lyt: $(TOP)/final/6_final.odb
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); lefs = "".join(f"<lef-files>{lef}</lef-files>" for lef in sys.argv[3:]); open(sys.argv[2], "w").write(re.sub(r"<lef-files>.*?</lef-files>", lambda match: lefs, text, count=1))' \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $@ $(abspath $(TOP_LEFS))

$(TOP)/final/6_final.gds: $(TOP)/final/6_final.odb $(TOP)/final/klayout.lyt
	@test -s $(SLICE_GDS) || { echo "$(SLICE_GDS) is missing: the slice layout is not streamed yet"; exit 1; }
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=adm_top -rd in_def=$(abspath $(TOP)/final/6_final.def) \
		-rd in_files="$(TOP_CELL_GDS) $(abspath $(SLICE_GDS))" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(TOP)/final/klayout.lyt) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/final/6_gds.log

.PHONY: top-slice-views top-pdn top-cts top-global-route top-detail-route top-repair top-finish top-gds top-routed-picture
top-slice-views: $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
top-pdn: $(TOP)/pdn/3_pdn.odb
top-cts: $(TOP)/cts/4_cts.odb
top-global-route: $(TOP)/route/5_1_grt.odb
top-detail-route: $(TOP)/route/5_2_route.odb
top-repair: $(TOP)/route/5_5_repair3.odb
top-finish: $(TOP)/final/6_final.odb
top-gds: $(TOP)/final/6_final.gds

# The routed picture, drawn from the GDS: at the top's size OpenROAD's viewer leaves out every cell
# and wire.
$(TOP)/final/6_final.png: $(TOP)/final/6_final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd out=$@ -rd width=3000

top-routed-picture: $(TOP)/final/6_final.png

# RC CORRELATION
# As for the slice (runs/slice-rc-correlation.rst): the placement and global-route estimates of the
# routed netlist against the final database's extraction.
TOP_RC := $(TOP)/rc
run_top_rc_session = $(TOP_BACKEND_ENV) LEVEL=adm_top DATABASE=$(1) PARASITICS=$(2) OUT=$(TOP_RC)/$(3) $(4) \
	$(OPENROAD) -exit -no_init -threads $(TOP_THREADS) scripts/rc_correlation.tcl 2>&1 | tee $(TOP_RC)/$(3).log

.PHONY: top-rc-correlation
top-rc-correlation: $(TOP)/route/5_1_grt.odb $(TOP)/final/6_final.odb
	mkdir -p $(TOP_RC)
	$(call run_top_rc_session,$(TOP)/final/6_final.odb,$(TOP)/final/6_final.spef,extracted)
	$(call run_top_rc_session,$(TOP)/route/5_1_grt.odb,global_route,global_route,ENDPOINTS=$(TOP_RC)/extracted.paths.tsv)
	$(call run_top_rc_session,$(TOP)/route/5_1_grt.odb,placement,placement,ENDPOINTS=$(TOP_RC)/extracted.paths.tsv)
	python3 scripts/rc_correlation.py $(TOP_RC)/placement $(TOP_RC)/global_route $(TOP_RC)/extracted | tee $(TOP_RC)/report.txt

# TOP CHECKS
# Channels, layers, SLVT share and the 80 SRAMs, on the latest stage unless TOP_CHECK_DB names one.
TOP_CHECK_DB ?= $(lastword $(wildcard $(TOP)/place/3_place.odb $(TOP)/pdn/3_pdn.odb $(TOP)/cts/4_cts.odb \
	$(TOP)/route/5_1_grt.odb $(TOP)/route/5_2_route.odb $(TOP)/route/5_3_repair.odb $(TOP)/route/5_4_repair2.odb $(TOP)/route/5_5_repair3.odb $(TOP)/final/6_final.odb))
SLICE_CHECK_DB ?= $(lastword $(wildcard $(SLICE)/place/3_place.odb $(SLICE)/final/6_final.odb))

.PHONY: top-check top-test-checks
top-check:
	DATABASE=$(TOP_CHECK_DB) SLICE_DB=$(SLICE_CHECK_DB) $(OPENROAD) -exit -no_init -threads 1 scripts/check_top.tcl

# Each check must fail on its own fault.
top-test-checks:
	mkdir -p $(TOP)/test
	for damage in channel layer wire slvt macros; do \
		DATABASE=$(TOP_CHECK_DB) DAMAGE=$$damage DAMAGED=$(TOP)/test/damaged_$$damage.odb \
			$(OPENROAD) -exit -no_init -threads 1 scripts/damage_top.tcl > $(TOP)/test/damaged_$$damage.log 2>&1 || exit 1; \
		! DATABASE=$(TOP)/test/damaged_$$damage.odb SLICE_DB=$(SLICE_CHECK_DB) \
			$(OPENROAD) -exit -no_init -threads 1 scripts/check_top.tcl > $(TOP)/test/check_$$damage.log 2>&1 || exit 1; \
		grep MISS $(TOP)/test/check_$$damage.log | head -3; \
	done

# IR TRACE
# Static drop of each rail, layer by layer, on a top database with the bump sources that pdn.tcl
# writes for sign-off. The heat map that bins each layer's voltages fills only in a GUI session, so
# the trace runs one offscreen for each rail, and a time-out ends a session that an error leaves open.
TOP_IR_DB ?= $(TOP)/pdn/3_pdn.odb
TOP_IR_SOURCES ?= $(TOP)/pdn/3_pdn.sources.toml

.PHONY: top-ir
top-ir:
	@test -s $(TOP_IR_DB) || { echo "$(TOP_IR_DB) is missing"; exit 1; }
	mkdir -p $(TOP)/ir
	for net in VDD VSS; do \
		QT_QPA_PLATFORM=offscreen DATABASE=$(TOP_IR_DB) SOURCES=$(TOP_IR_SOURCES) NETS=$$net OUT=$(TOP)/ir/$$net \
			timeout 3600 $(OPENROAD) -no_init -gui -threads $(TOP_THREADS) scripts/ir_trace.tcl < /dev/null > $(TOP)/ir/$$net.log 2>&1; \
		grep -q '^ir_trace: done' $(TOP)/ir/$$net.log || { tail -5 $(TOP)/ir/$$net.log; exit 1; }; \
		grep -E '^(grid|drop|layer)' $(TOP)/ir/$$net.log; \
	done

# SCAN SHIFT
# The top writes its netlist at finish only. Before that, the latest stage's database is written out
# here, and the bench reads it with the slice's final netlist.
TOP_SCAN_NETLIST ?= $(if $(wildcard $(TOP)/final/6_final.v),$(TOP)/final/6_final.v,$(TOP)/scan_shift/adm_top.v)

# The database is no prerequisite, so that the check never starts a flow stage.
$(TOP)/scan_shift/adm_top.v: FORCE
	@test -s "$(TOP_CHECK_DB)" || { echo "no top database to write a netlist from"; exit 1; }
	mkdir -p $(@D)
	DATABASE=$(TOP_CHECK_DB) OUTPUT=$@ $(OPENROAD) -exit -no_init -threads 1 scripts/write_netlist.tcl

.PHONY: top-check-scan-shift top-check-scan-shift-cut
top-check-scan-shift: $(TOP_SCAN_NETLIST)
	SCAN_SHIFT_THREADS=$(TOP_THREADS) scripts/scan_shift_top.sh $< $(SLICE_FINAL_NETLIST) $(TOP)/scan_shift

# Must fail: the first top scan flop's SI is tied low, which cuts its chain.
top-check-scan-shift-cut: $(TOP_SCAN_NETLIST)
	mkdir -p $(TOP)/test
	awk '!cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 } { print }' $< > $(TOP)/test/scan_cut.v
	! SCAN_SHIFT_THREADS=$(TOP_THREADS) scripts/scan_shift_top.sh $(TOP)/test/scan_cut.v $(SLICE_FINAL_NETLIST) $(TOP)/test/scan_shift
	grep '^MISS' $(TOP)/test/scan_shift/scan_shift_top.log

# FLAT TIMING
# Both levels' final netlists and parasitics in one timer, each mode and corner in a session of its own.
SLICE_FINAL_NETLIST ?= $(SLICE)/final/6_final.v
SLICE_FINAL_SPEF ?= $(SLICE)/final/6_final.spef
TOP_FINAL_NETLIST ?= $(TOP)/final/6_final.v
TOP_FINAL_SPEF ?= $(TOP)/final/6_final.spef

FLAT := $(TOP)/flat
# Every session misses on insertion over 595 ps, skew over 100 ps, and a negative setup or hold slack
# of what its mode's SDC constrains. report prints the slack without judging it.
FLAT_SLACK := judge

.PHONY: top-flat-timing
top-flat-timing:
	mkdir -p $(FLAT)
	for mode in func shift; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
		SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) OUT=$(FLAT)/$$mode/$$corner FLAT_SLACK=$(FLAT_SLACK) \
		sta -no_init -exit -threads $(TOP_THREADS) scripts/flat_timing.tcl > $(FLAT)/$$mode.$$corner.log 2>&1; \
		grep '^FLAT' $(FLAT)/$$mode.$$corner.log; \
		grep -q '^flat_timing: done' $(FLAT)/$$mode.$$corner.log || exit 1; \
	done; done
	! grep -h '^FLAT MISS' $(FLAT)/*.log

# The same check before the top is routed: the clock tree stage's netlist with its placement estimate
# of parasitics, beside the slice's final netlist and SPEF. The clock tree is built by then, so
# insertion and skew over the chip are judged, while setup and hold read as placement estimates
# and are printed only.
TOP_ESTIMATE := $(TOP)/estimate
$(TOP_ESTIMATE)/adm_top.v: $(TOP)/cts/4_cts.odb flow/adm_top/estimate.tcl
	$(call run_backend_stage,estimate,$(TOP)/cts/4_cts.odb,$@)

.PHONY: top-flat-estimate
top-flat-estimate: $(TOP_ESTIMATE)/adm_top.v
	$(MAKE) top-flat-timing TOP_FINAL_NETLIST=$< TOP_FINAL_SPEF=$(TOP_ESTIMATE)/adm_top_slow.spef FLAT=$(TOP_ESTIMATE)/flat \
		FLAT_SLACK=report

# Each check must fail on its own bad input, in a session of func at SS. With one slice's clock tree
# three times as slow the chip misses insertion and skew. With every data path three times as slow
# at its latest and with no delay at its earliest it misses setup and hold, and the clock reads as
# before.
FLAT_TEST := $(TOP)/test
flat_damaged = FLAT_DAMAGE="$(1)" MODE=func CORNER=slow TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
	SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) OUT=$(FLAT_TEST)/$(2) \
	sta -no_init -exit -threads $(TOP_THREADS) scripts/flat_timing.tcl > $(FLAT_TEST)/$(2).log 2>&1

.PHONY: top-flat-timing-damaged
top-flat-timing-damaged:
	mkdir -p $(FLAT_TEST)
	! $(call flat_damaged,late_slice,flat_damaged)
	grep -q '^flat_timing: done' $(FLAT_TEST)/flat_damaged.log
	grep '^FLAT MISS func slow clock clk: insertion' $(FLAT_TEST)/flat_damaged.log
	grep '^FLAT MISS func slow clock clk: skew' $(FLAT_TEST)/flat_damaged.log
	! $(call flat_damaged,late_data early_data,flat_damaged_data)
	grep -q '^flat_timing: done' $(FLAT_TEST)/flat_damaged_data.log
	grep '^FLAT MISS func slow setup: WNS -' $(FLAT_TEST)/flat_damaged_data.log
	grep '^FLAT MISS func slow hold: WNS -' $(FLAT_TEST)/flat_damaged_data.log
	! grep '^FLAT MISS func slow clock' $(FLAT_TEST)/flat_damaged_data.log

# The check and its bad inputs on a small chip written as their own test input
# (tests/cases/flat_timing), in seconds and with the kit alone: every session must pass on it as it
# is, with the eight registers behind clock gates left out in shift, each bad input must miss as on
# the final netlists and at the paths it damages, and a session with every path false must miss
# setup and hold for want of a path.
FLAT_CASE := tests/cases/flat_timing
FLAT_CASE_OUT := build/flat_case
FLAT_CASE_VARS := TOP_FINAL_NETLIST=$(FLAT_CASE)/adm_top.v TOP_FINAL_SPEF=$(FLAT_CASE)/adm_top.spef \
	SLICE_FINAL_NETLIST=$(FLAT_CASE)/adm_slice.v SLICE_FINAL_SPEF=$(FLAT_CASE)/adm_slice.spef TOP_THREADS=1

.PHONY: test-flat-timing
test-flat-timing: $(KIT)/macros.mk
	rm -rf $(FLAT_CASE_OUT)
	$(MAKE) --no-print-directory top-flat-timing $(FLAT_CASE_VARS) FLAT=$(FLAT_CASE_OUT)/pass
	test $$(grep -h '^FLAT [a-z]* [a-z]* \(setup\|hold\) worst path: [0-9]' $(FLAT_CASE_OUT)/pass/*.log | wc -l) -eq 8
	grep -q '^FLAT shift slow chip clock clk: 8 sinks have no arrival' $(FLAT_CASE_OUT)/pass/shift.slow.log
	$(MAKE) --no-print-directory top-flat-timing-damaged $(FLAT_CASE_VARS) FLAT_TEST=$(FLAT_CASE_OUT)/damaged
	grep -q '^FLAT func slow chip clock clk: .* insertion [0-9.]* ps at u_slice_3/' $(FLAT_CASE_OUT)/damaged/flat_damaged.log
	grep -q '^FLAT MISS func slow setup: WNS -.* at u_slice_[0-7]/r2/D from u_slice_[0-7]/r1/QN' $(FLAT_CASE_OUT)/damaged/flat_damaged_data.log
	grep -q '^FLAT MISS func slow hold: WNS -.* at u_slice_[0-7]/r0/D from t_in/QN' $(FLAT_CASE_OUT)/damaged/flat_damaged_data.log
	! FLAT_DAMAGE=no_paths MODE=func CORNER=slow TOP_NETLIST=$(FLAT_CASE)/adm_top.v TOP_SPEF=$(FLAT_CASE)/adm_top.spef \
		SLICE_NETLIST=$(FLAT_CASE)/adm_slice.v SLICE_SPEF=$(FLAT_CASE)/adm_slice.spef OUT=$(FLAT_CASE_OUT)/no_paths \
		sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_CASE_OUT)/no_paths.log 2>&1
	grep '^FLAT MISS func slow setup: no constrained path' $(FLAT_CASE_OUT)/no_paths.log
	grep '^FLAT MISS func slow hold: no constrained path' $(FLAT_CASE_OUT)/no_paths.log
