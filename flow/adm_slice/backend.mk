# Read after the main Makefile, which gives SLICE, STAGE_ENV, OPENROAD, digest and FORCE.
BACKEND_CORES ?= $(NUM_CORES)
PLACED := $(SLICE)/place/3_place.odb
BACKEND_COMMON := flow/adm_slice/common.tcl flow/common/setup.tcl flow/adm_slice/backend.tcl $(KIT)/macros.mk constraints/adm_slice.func.sdc

run_slice_stage = mkdir -p $(dir $(3)) && $(STAGE_ENV) INPUT=$(2) OUTPUT=$(3) \
	$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) flow/adm_slice/$(1).tcl 2>&1 | tee $(basename $(3)).log

.PHONY: cts global_route detail_route repair eco eco-rounds finish gds backend rc-correlation routed-picture check-clock-tree check-vt-share check-layers check-scan-shift test-backend-checks

# CLOCK TREE
# The placed database is hashed but is no prerequisite, so no back-end target starts synthesis or
# placement.
$(SLICE)/digest/cts: FORCE
	@test -s $(PLACED) || { echo "$(PLACED) is missing: run make place first"; exit 1; }
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(PLACED) flow/adm_slice/cts.tcl $(BACKEND_COMMON) > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of cts changed"; fi

$(SLICE)/cts/4_cts.odb: $(SLICE)/digest/cts
	$(call run_slice_stage,cts,$(PLACED),$@)

cts: $(SLICE)/cts/4_cts.odb

# ROUTING
# Global-route layer adjustment: the platform's 0.25 on every layer.
LAYER_ADJUSTMENT ?= 0.25
export LAYER_ADJUSTMENT

$(eval $(call digest,global_route,$(SLICE)/cts/4_cts.odb flow/adm_slice/global_route.tcl $(BACKEND_COMMON),$(LAYER_ADJUSTMENT)))
$(SLICE)/route/5_1_grt.odb: $(SLICE)/digest/global_route
	$(call run_slice_stage,global_route,$(SLICE)/cts/4_cts.odb,$@)

$(eval $(call digest,detail_route,$(SLICE)/route/5_1_grt.odb flow/adm_slice/detail_route.tcl flow/common/route.tcl $(BACKEND_COMMON)))
$(SLICE)/route/5_2_route.odb: $(SLICE)/digest/detail_route
	$(call run_slice_stage,detail_route,$(SLICE)/route/5_1_grt.odb,$@)

# REPAIR ON THE ROUTED DATABASE
# Slew and hold are repaired on the extracted routed slice, sizing first, without setup moves,
# and only the changed nets are routed again. The extraction runs in a session of its own,
# because it drops the router's patches from the database in memory.
SLEW_MARGIN ?= 15
$(eval $(call digest,route_parasitics,$(SLICE)/route/5_2_route.odb flow/adm_slice/extract.tcl flow/adm_slice/common.tcl flow/common/setup.tcl))
$(SLICE)/route/5_2_route_rc.spef: $(SLICE)/digest/route_parasitics
	$(call run_slice_stage,extract,$(SLICE)/route/5_2_route.odb,$@)

$(eval $(call digest,repair,$(SLICE)/route/5_2_route.odb $(SLICE)/route/5_2_route_rc.spef flow/adm_slice/repair.tcl flow/common/repair.tcl $(BACKEND_COMMON),$(SLEW_MARGIN)))
$(SLICE)/route/5_3_repair_placed.odb: $(SLICE)/digest/repair
	$(STAGE_ENV) SLEW_MARGIN=$(SLEW_MARGIN) SPEF=$(SLICE)/route/5_2_route_rc.spef INPUT=$(SLICE)/route/5_2_route.odb OUTPUT=$@ \
		$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) flow/adm_slice/repair.tcl 2>&1 | tee $(basename $@).log

# The route can stop with DRT-1231 on a pin that the repair never touched. Each such pin's net
# then loses its wire as well, and the route starts again, three times at most.
# route_repaired: (1) repaired and placed database, (2) routed database.
define route_repaired
	rm -f $(basename $(2)).stops
	export STOPS=$(basename $(2)).stops; for attempt in 1 2 3; do \
		if $(call run_slice_stage,repair_route,$(1),$(2)); then exit 0; fi; \
		cp $(basename $(2)).log $(basename $(2)).attempt$$attempt.log; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(basename $(2)).log > $(basename $(2)).stops.new; \
		test -s $(basename $(2)).stops.new || exit 1; \
		cat $(basename $(2)).stops.new >> $(basename $(2)).stops; rm $(basename $(2)).stops.new; \
	done; exit 1
endef

$(eval $(call digest,repair_route,$(SLICE)/route/5_3_repair_placed.odb flow/adm_slice/repair_route.tcl flow/common/route.tcl $(BACKEND_COMMON)))
$(SLICE)/route/5_3_repair.odb: $(SLICE)/digest/repair_route
	$(call route_repaired,$(SLICE)/route/5_3_repair_placed.odb,$@)

# ECO ON THE ROUTED DATABASE
# The last setup misses are repaired on extracted parasitics by VT swaps, which keep every route.
# ECO_INPUT is the repaired slice, whose route held after extraction in slice-backend-5626008;
# the detailed route can stand in for it to judge the ECO alone.
ECO_INPUT ?= $(SLICE)/route/5_3_repair.odb
$(eval $(call digest,eco,$(ECO_INPUT) flow/adm_slice/eco.tcl flow/adm_slice/eco_apply.tcl $(BACKEND_COMMON)))
$(SLICE)/route/5_3_eco.odb: $(SLICE)/digest/eco
	$(call run_slice_stage,eco,$(ECO_INPUT),$(SLICE)/route/5_3_eco_analysis.swaps)
	$(call run_slice_stage,eco_apply,$(ECO_INPUT),$@)

# ROUNDS OF USEFUL SKEW AND HOLD AFTER THE ECO
# The VT swaps speed up short paths too, and the ECO's hold round can only slow a cell that has a
# slower twin: in slice-backend-5626008 one SRAM write-data pin kept -9.9 ps at FF behind an RVT
# flop and an RVT NOR2. A round reads the extraction of its input, gives the flops of the last
# setup misses their clock one buffer later where their other paths allow it (skew.tcl), runs the
# repair stage on the extraction of that, where it buffers the hold misses, and routes the changed
# nets as before. Its slew repair splits loads, which sped up two scan paths past their hold after
# the route of the first round (-2.7 and -1.0 ps at FF), so a second round follows, which reads
# the first one's routed extraction.
# A third round gives the launching register of each setup miss still left the x4 flop of its Vt
# (launch.tcl), since those are x1 flops on long wires.
# A fourth round moves each SRAM clock buffer that stands at a row end beside its macro, far from
# the core grid's straps, along its row to the nearest strap (supply.tcl): two of them dropped
# 1.25% of VDD there in slice-repair-7fe4518.
# eco_round: (1) round's name, (2) input database, (3) output database, (4) edit stage (skew,
# launch, supply), whose database keeps the name _skew and whose log is _skew_edit.log, since the
# extraction of that database writes _skew.log.
define eco_round
$$(eval $$(call digest,$(1)_input_parasitics,$(2) flow/adm_slice/extract.tcl flow/adm_slice/common.tcl flow/common/setup.tcl))
$(basename $(3))_input.spef: $$(SLICE)/digest/$(1)_input_parasitics
	$$(call run_slice_stage,extract,$(2),$$@)

$$(eval $$(call digest,$(1)_skew,$(2) $(basename $(3))_input.spef flow/adm_slice/$(4).tcl $$(BACKEND_COMMON)))
$(basename $(3))_skew.odb: $$(SLICE)/digest/$(1)_skew
	mkdir -p $$(@D) && $$(STAGE_ENV) SPEF=$(basename $(3))_input.spef INPUT=$(2) OUTPUT=$$@ \
		$$(OPENROAD) -exit -no_init -threads $$(BACKEND_CORES) flow/adm_slice/$(4).tcl 2>&1 | tee $$(basename $$@)_edit.log

$$(eval $$(call digest,$(1)_skew_parasitics,$(basename $(3))_skew.odb flow/adm_slice/extract.tcl flow/adm_slice/common.tcl flow/common/setup.tcl))
$(basename $(3))_skew.spef: $$(SLICE)/digest/$(1)_skew_parasitics
	$$(call run_slice_stage,extract,$(basename $(3))_skew.odb,$$@)

$$(eval $$(call digest,$(1)_repair,$(basename $(3))_skew.odb $(basename $(3))_skew.spef flow/adm_slice/repair.tcl flow/common/repair.tcl $$(BACKEND_COMMON),$$(SLEW_MARGIN)))
$(basename $(3))_placed.odb: $$(SLICE)/digest/$(1)_repair
	$$(STAGE_ENV) SLEW_MARGIN=$$(SLEW_MARGIN) SPEF=$(basename $(3))_skew.spef INPUT=$(basename $(3))_skew.odb OUTPUT=$$@ \
		$$(OPENROAD) -exit -no_init -threads $$(BACKEND_CORES) flow/adm_slice/repair.tcl 2>&1 | tee $$(basename $$@).log

$$(eval $$(call digest,$(1)_route,$(basename $(3))_placed.odb flow/adm_slice/repair_route.tcl flow/common/route.tcl $$(BACKEND_COMMON)))
$(3): $$(SLICE)/digest/$(1)_route
	$$(call route_repaired,$(basename $(3))_placed.odb,$$@)
endef

$(eval $(call eco_round,round1,$(SLICE)/route/5_3_eco.odb,$(SLICE)/route/5_4_round1.odb,skew))
$(eval $(call eco_round,round2,$(SLICE)/route/5_4_round1.odb,$(SLICE)/route/5_5_round2.odb,skew))
$(eval $(call eco_round,round3,$(SLICE)/route/5_5_round2.odb,$(SLICE)/route/5_6_round3.odb,launch))
$(eval $(call eco_round,round4,$(SLICE)/route/5_6_round3.odb,$(SLICE)/route/5_7_round4.odb,supply))

# A last VT-swap ECO on the fourth round: the moved buffers' longer clock wires put the SRAM
# read-to-write paths of the owner banks 3.6 ps short at SS (the final extraction of the fourth
# round alone, 3.6 ps over 5 endpoints). Swaps keep every route, so no route follows.
$(eval $(call digest,eco2,$(SLICE)/route/5_7_round4.odb flow/adm_slice/eco.tcl flow/adm_slice/eco_apply.tcl $(BACKEND_COMMON)))
$(SLICE)/route/5_8_eco2.odb: $(SLICE)/digest/eco2
	$(call run_slice_stage,eco,$(SLICE)/route/5_7_round4.odb,$(SLICE)/route/5_8_eco2_analysis.swaps)
	$(call run_slice_stage,eco_apply,$(SLICE)/route/5_7_round4.odb,$@)

# A last hold round on the extraction of the ECO's output: the ECO repairs hold to zero only, and
# its flops' SLVT twins and the later SRAM write clocks of the fourth round left five SRAM write
# pins within 0.5 ps of their hold at FF in sign-off. The repair stage gives them its margin, and
# its changed nets are routed as in the rounds.
$(eval $(call digest,hold_input_parasitics,$(SLICE)/route/5_8_eco2.odb flow/adm_slice/extract.tcl flow/adm_slice/common.tcl flow/common/setup.tcl))
$(SLICE)/route/5_9_hold_input.spef: $(SLICE)/digest/hold_input_parasitics
	$(call run_slice_stage,extract,$(SLICE)/route/5_8_eco2.odb,$@)

$(eval $(call digest,hold_repair,$(SLICE)/route/5_8_eco2.odb $(SLICE)/route/5_9_hold_input.spef flow/adm_slice/repair.tcl flow/common/repair.tcl $(BACKEND_COMMON),$(SLEW_MARGIN)))
$(SLICE)/route/5_9_hold_placed.odb: $(SLICE)/digest/hold_repair
	$(STAGE_ENV) SLEW_MARGIN=$(SLEW_MARGIN) SPEF=$(SLICE)/route/5_9_hold_input.spef INPUT=$(SLICE)/route/5_8_eco2.odb OUTPUT=$@ \
		$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) flow/adm_slice/repair.tcl 2>&1 | tee $(basename $@).log

$(eval $(call digest,hold_route,$(SLICE)/route/5_9_hold_placed.odb flow/adm_slice/repair_route.tcl flow/common/route.tcl $(BACKEND_COMMON)))
$(SLICE)/route/5_9_hold.odb: $(SLICE)/digest/hold_route
	$(call route_repaired,$(SLICE)/route/5_9_hold_placed.odb,$@)

# The hold round's buffers and routes left one SRAM read path 0.3 ps short at SS in the final
# extraction, so the logic on each path still missing takes a faster twin (last_swap.tcl), on the
# extraction of the hold round. Swaps keep every route.
$(eval $(call digest,swap_input_parasitics,$(SLICE)/route/5_9_hold.odb flow/adm_slice/extract.tcl flow/adm_slice/common.tcl flow/common/setup.tcl))
$(SLICE)/route/5_10_swap_input.spef: $(SLICE)/digest/swap_input_parasitics
	$(call run_slice_stage,extract,$(SLICE)/route/5_9_hold.odb,$@)

$(eval $(call digest,swap,$(SLICE)/route/5_9_hold.odb $(SLICE)/route/5_10_swap_input.spef flow/adm_slice/last_swap.tcl $(BACKEND_COMMON)))
$(SLICE)/route/5_10_swap.odb: $(SLICE)/digest/swap
	$(STAGE_ENV) SPEF=$(SLICE)/route/5_10_swap_input.spef INPUT=$(SLICE)/route/5_9_hold.odb OUTPUT=$@ \
		$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) flow/adm_slice/last_swap.tcl 2>&1 | tee $(basename $@).log

global_route: $(SLICE)/route/5_1_grt.odb
detail_route: $(SLICE)/route/5_2_route.odb
repair: $(SLICE)/route/5_3_repair.odb
eco: $(SLICE)/route/5_3_eco.odb
eco-rounds: $(SLICE)/route/5_10_swap.odb

# FINAL DATABASE, NETLIST AND SPEF
$(eval $(call digest,finish,$(SLICE)/route/5_10_swap.odb flow/adm_slice/finish.tcl flow/common/finish.tcl $(BACKEND_COMMON)))
$(SLICE)/final/6_final.odb: $(SLICE)/digest/finish
	$(call run_slice_stage,finish,$(SLICE)/route/5_10_swap.odb,$@)

$(SLICE)/final/6_final.def $(SLICE)/final/6_final.v $(SLICE)/final/6_final.spef: $(SLICE)/final/6_final.odb

finish: $(SLICE)/final/6_final.odb

# GDS
# The LEF paths in the layer file count from the DEF's folder. The kit's SRAMs have no layout, so
# their cells stay empty.
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final/6_final.gds: $(SLICE)/final/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(SLICE)/final/klayout.lyt --reference-dir $(SLICE)/final \
		--lef-files $(CELL_LEFS) $$(sed -n 's/^KIT_LEF\.\($(subst $(eval) ,\|,$(SLICE_MACROS))\) := //p' $(KIT)/macros.mk)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=adm_slice -rd in_def=$(SLICE)/final/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(SLICE)/final/6_final.new.gds \
		-rd tech_file=$(SLICE)/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/final/6_final_gds.log
	mv $(SLICE)/final/6_final.new.gds $@

gds: $(SLICE)/final/6_final.gds

# ABSTRACT AND TIMING VIEWS
# One session a corner; the slow session writes the abstract too.
$(SLICE)/final/adm_slice_slow.lib: $(SLICE)/final/6_final.odb flow/adm_slice/views.tcl
	$(STAGE_ENV) CORNERS=slow SPEF=$(SLICE)/final/6_final.spef ABSTRACT=$(SLICE)/final/adm_slice.lef INPUT=$< OUTPUT=$@ \
		$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) flow/adm_slice/views.tcl 2>&1 | tee $(basename $@).log

$(SLICE)/final/adm_slice_fast.lib: $(SLICE)/final/6_final.odb flow/adm_slice/views.tcl
	$(STAGE_ENV) CORNERS=fast SPEF=$(SLICE)/final/6_final.spef INPUT=$< OUTPUT=$@ \
		$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) flow/adm_slice/views.tcl 2>&1 | tee $(basename $@).log

$(SLICE)/final/adm_slice_typical.lib: $(SLICE)/final/6_final.odb flow/adm_slice/views.tcl
	$(STAGE_ENV) CORNERS=typical SPEF=$(SLICE)/final/6_final.spef INPUT=$< OUTPUT=$@ \
		$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) flow/adm_slice/views.tcl 2>&1 | tee $(basename $@).log

# The hand-off folders of both levels are written by flow/handoff.mk.
SLICE_VIEW_LIBS := $(foreach corner,slow typical fast,$(SLICE)/final/adm_slice_$(corner).lib)

backend: finish gds $(SLICE_VIEW_LIBS)

# RC CORRELATION
# The placement and global-route estimates of the routed netlist against its extraction, on the
# worst extracted endpoints and per layer (runs/slice-rc-correlation.rst). The extracted session
# goes first, since it names the endpoints that the estimates are asked for.
RC := $(SLICE)/rc
run_rc_session = $(STAGE_ENV) LEVEL=adm_slice DATABASE=$(1) PARASITICS=$(2) OUT=$(RC)/$(3) $(4) \
	$(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) scripts/rc_correlation.tcl 2>&1 | tee $(RC)/$(3).log

rc-correlation: $(SLICE)/route/5_1_grt.odb $(SLICE)/route/5_2_route.odb $(SLICE)/route/5_2_route_rc.spef
	mkdir -p $(RC)
	$(call run_rc_session,$(SLICE)/route/5_2_route.odb,$(SLICE)/route/5_2_route_rc.spef,extracted)
	$(call run_rc_session,$(SLICE)/route/5_1_grt.odb,global_route,global_route,ENDPOINTS=$(RC)/extracted.paths.tsv)
	$(call run_rc_session,$(SLICE)/route/5_1_grt.odb,placement,placement,ENDPOINTS=$(RC)/extracted.paths.tsv)
	python3 scripts/rc_correlation.py $(RC)/placement $(RC)/global_route $(RC)/extracted | tee $(RC)/report.txt

# The routed picture, drawn offscreen as after placement.
$(SLICE)/final/6_final.png: $(SLICE)/final/6_final.odb flow/adm_slice/image.tcl
	INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/adm_slice/image.tcl

routed-picture: $(SLICE)/final/6_final.png

# OWN CHECKS
check-clock-tree: $(SLICE)/final/6_final.odb
	$(STAGE_ENV) DATABASE=$< SPEF=$(SLICE)/final/6_final.spef $(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) \
		scripts/check_clock_tree.tcl 2>&1 | tee $(SLICE)/final/check_clock_tree.log

check-vt-share: $(SLICE)/final/6_final.odb
	DATABASE=$< $(OPENROAD) -exit -no_init scripts/check_vt_share.tcl

check-layers: $(SLICE)/final/6_final.odb
	DATABASE=$< $(OPENROAD) -exit -no_init scripts/check_layers.tcl

check-scan-shift: $(SLICE)/final/6_final.v
	scripts/scan_shift.sh $< $(SLICE)/scan_shift

# Each check must fail on its bad case: the untreed placement for the clock tree, every LVT cell
# swapped to SLVT for the share, a strap on M7 for the layers, and a chain cut at one flop for the
# shift.
test-backend-checks: $(SLICE)/final/6_final.odb $(SLICE)/final/6_final.v
	mkdir -p $(SLICE)/test
	! $(STAGE_ENV) DATABASE=$(PLACED) $(OPENROAD) -exit -no_init -threads $(BACKEND_CORES) scripts/check_clock_tree.tcl
	! DATABASE=$(SLICE)/final/6_final.odb DAMAGE=1 $(OPENROAD) -exit -no_init scripts/check_vt_share.tcl
	! DATABASE=$(SLICE)/final/6_final.odb DAMAGE=M7 $(OPENROAD) -exit -no_init scripts/check_layers.tcl
	awk '!cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 } { print }' $(SLICE)/final/6_final.v > $(SLICE)/test/scan_cut.v
	! scripts/scan_shift.sh $(SLICE)/test/scan_cut.v $(SLICE)/test/scan_shift
