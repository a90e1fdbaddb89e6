FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

BUILD ?= build/dbf_1200
ORFS_WORK := $(abspath build/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dbf/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/dbf/base

export FLOW_HOME THREADS
export BUILD_DIR := $(BUILD)

RTL := rtl/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETUP := flow/setup.tcl
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE := scripts/stage.sh

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command
# line. It adds DFFHQx4, which has no scan twin, to the platform's own list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
SYNTH_RUN := $(ORFS) clean_synth && $(ORFS) synth \
  && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v \
  && cp $(ORFS_RESULTS)/1_synth.sdc $(BUILD)/1_synth.sdc \
  && cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt

.PHONY: all synth floorplan scan pdn place stitch placed cts grt route extract eco eco2 finish signoff ir-floorplan check-floorplan \
  check-floorplan-fails scan-shift scan-shift-fails four-state four-state-fails module-equiv module-equiv-fails \
  own-checks clock-report ci clean

all: placed

synth:
	@STAGE_INPUTS="$(RTL) flow/config.mk constraints/func.sdc" STAGE_SETTINGS="$(DONT_USE)" \
	  $(STAGE) 1_synth $(BUILD)/1_synth.v bash -c "$(SYNTH_RUN)"

# FLOORPLAN AND GRID
floorplan: synth
	@STAGE_INPUTS="$(BUILD)/1_synth.v constraints/func.sdc $(SETUP) flow/floorplan.tcl flow/pin_order.tcl" \
	  $(STAGE) 2_1_floorplan $(BUILD)/2_1_floorplan.odb $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@STAGE_INPUTS="$(BUILD)/2_1_floorplan.odb $(SETUP) flow/scan_swap.tcl" \
	  $(STAGE) 2_2_scan $(BUILD)/2_2_scan.odb $(OPENROAD) flow/scan_swap.tcl

pdn: scan
	@STAGE_INPUTS="$(BUILD)/2_2_scan.odb $(SETUP) flow/pdn.tcl" \
	  $(STAGE) 2_3_pdn $(BUILD)/2_3_pdn.odb $(OPENROAD) flow/pdn.tcl

# PLACEMENT
place: pdn
	@STAGE_INPUTS="$(BUILD)/2_3_pdn.odb constraints/func.sdc $(SETUP) flow/place.tcl" \
	  $(STAGE) 3_1_place $(BUILD)/3_1_place.odb $(OPENROAD) flow/place.tcl

stitch: place
	@STAGE_INPUTS="$(BUILD)/3_1_place.odb constraints/func.sdc constraints/shift.sdc $(SETUP) flow/scan_stitch.tcl" \
	  $(STAGE) 3_2_stitch $(BUILD)/3_2_stitch.odb $(OPENROAD) flow/scan_stitch.tcl

placed: stitch
	@STAGE_INPUTS="$(BUILD)/3_2_stitch.odb constraints/func.sdc $(SETUP) flow/repair.tcl flow/spares.tcl flow/report_timing.tcl" \
	  $(STAGE) 3_3_placed $(BUILD)/3_3_placed.odb $(OPENROAD) flow/repair.tcl

# CLOCK TREE
cts: placed
	@STAGE_INPUTS="$(BUILD)/3_3_placed.odb constraints/func.sdc constraints/shift.sdc $(SETUP) flow/cts.tcl flow/report_timing.tcl" \
	  $(STAGE) 4_cts $(BUILD)/4_cts.odb $(OPENROAD) flow/cts.tcl

# ROUTING
# One script in two steps, so that detailed routing can start again from the
# global route.
grt: cts
	@STAGE_INPUTS="$(BUILD)/4_cts.odb constraints/func.sdc $(SETUP) flow/route.tcl flow/report_timing.tcl" \
	  ROUTE_STEP=global $(STAGE) 5_1_grt $(BUILD)/5_1_grt.odb $(OPENROAD) flow/route.tcl

route: grt
	@STAGE_INPUTS="$(BUILD)/5_1_grt.odb constraints/func.sdc $(SETUP) flow/route.tcl flow/report_timing.tcl" \
	  ROUTE_STEP=detail $(STAGE) 5_2_route $(BUILD)/5_route.odb $(OPENROAD) flow/route.tcl

# ECO
# The last violations are fixed on the routed database, from its own extraction. A
# second round repairs what the first one's new wires show, and fails on any miss left.
extract: route
	@STAGE_INPUTS="$(BUILD)/5_route.odb $(SETUP) flow/extract.tcl" \
	  $(STAGE) 6_0_extract $(BUILD)/5_route.spef $(OPENROAD) flow/extract.tcl

eco: extract
	@STAGE_INPUTS="$(BUILD)/5_route.odb $(BUILD)/5_route.spef constraints/func.sdc constraints/shift.sdc $(SETUP) flow/eco.tcl flow/eco_changes.tcl flow/report_timing.tcl" \
	  ECO_ROUND=1 $(STAGE) 6_1_eco $(BUILD)/6_1_eco_route.odb $(OPENROAD) flow/eco.tcl

eco2: eco
	@STAGE_INPUTS="$(BUILD)/6_1_eco_route.odb $(BUILD)/6_1_eco_route.spef constraints/func.sdc constraints/shift.sdc $(SETUP) flow/eco.tcl flow/eco_changes.tcl flow/report_timing.tcl" \
	  ECO_ROUND=2 $(STAGE) 6_2_eco $(BUILD)/6_2_eco_route.odb $(OPENROAD) flow/eco.tcl

# A pin swap that changes no cell and a destroyed wire, on the routed database, must each
# be found by what the ECO rounds use to decide to route again, and a threshold-voltage
# swap told from a change of drive strength (tests/cases/eco_swap_pins.tcl).
.PHONY: eco-changes-check eco-changes-check-fails

eco-changes-check:
	ECO_CASE_DB=$(BUILD)/5_route.odb $(OPENROAD) tests/cases/eco_swap_pins.tcl

eco-changes-check-fails:
	mkdir -p $(BUILD)/reports
	ECO_CASE_DB=$(BUILD)/5_route.odb ECO_CASE_CELLS_ONLY=1 $(OPENROAD) tests/cases/eco_swap_pins.tcl \
	  > $(BUILD)/reports/eco_changes_fails.log 2>&1; test $$? -eq 1
	grep -q '^eco changes case: .* 0 cells changed, nets changed: $$' $(BUILD)/reports/eco_changes_fails.log
	grep -q '^eco changes case: FAIL$$' $(BUILD)/reports/eco_changes_fails.log
	ECO_CASE_DB=$(BUILD)/5_route.odb ECO_CASE_SIZE_AS_SWAP=1 $(OPENROAD) tests/cases/eco_swap_pins.tcl \
	  > $(BUILD)/reports/eco_changes_size_fails.log 2>&1; test $$? -eq 1
	grep -q '^eco changes case: .* (width changed: 1): swaps: [^ ]*$$' $(BUILD)/reports/eco_changes_size_fails.log
	grep -q '^eco changes case: FAIL$$' $(BUILD)/reports/eco_changes_size_fails.log

# DRY METAL-ONLY ECO
# One spare buffer connected into a net of the final layout and routed, judged by the
# sign-off's frozen check with the base layers kept, and by its equivalence check.
SPARE_ECO := build/dbf_1200_spare_eco

.PHONY: spare-eco

spare-eco: finish
	@rm -f $(SPARE_ECO)/access_nets.txt; ok=0; \
	for attempt in 1 2 3 4; do \
	  if BUILD_DIR=$(BUILD) SPARE_ECO_DIR=$(SPARE_ECO) SPARE_ECO_ACCESS_NETS=$(SPARE_ECO)/access_nets.txt \
	    STAGE_INPUTS="$(BUILD)/final.odb constraints/func.sdc $(SETUP) flow/eco_changes.tcl flow/spare_eco.tcl" \
	    $(STAGE) spare_eco $(SPARE_ECO)/final.odb $(OPENROAD) flow/spare_eco.tcl; then ok=1; break; fi; \
	  test -s $(SPARE_ECO)/access_nets.txt || exit 1; \
	  echo "spare-eco: attempt $$attempt stopped on DRT-1231, again with the nets of $(SPARE_ECO)/access_nets.txt"; \
	done; test $$ok = 1
	signoff run signoff/dbf_1200_spare_eco.toml --only frozen,equiv -j $(THREADS) --out build/signoff/dbf_1200_spare_eco

# FINISHING
finish: eco2
	@STAGE_INPUTS="$(BUILD)/6_2_eco_route.odb constraints/func.sdc $(SETUP) flow/finish.tcl" \
	  $(STAGE) 6_final $(BUILD)/final.gds $(OPENROAD) flow/finish.tcl

# SIGN-OFF
# The layout and its hand-off views are built, then the project's own checks and the
# sign-off command both run, whichever fails, and the IR part of the hand-off comes from
# the sign-off's own power run. The hand-off views come first, since the sign-off holds
# the committed ones equal to them.
SIGNOFF_JOBS ?= $(THREADS)

signoff: handoff
	@status=0; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(BUILD)/final.odb || status=1; \
	signoff run signoff/dbf_1200.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory handoff-power || status=1; \
	exit $$status

# ANALYSIS
# IR_DB may name a later database of the same flow, built beforehand.
IR_DB ?= $(BUILD)/2_3_pdn.odb
export IR_DB

ir-floorplan: pdn
	@STAGE_INPUTS="$(IR_DB) constraints/func.sdc signoff/dbf_1200.limits.toml $(SETUP) flow/ir_floorplan.tcl" \
	  $(STAGE) ir_floorplan $(BUILD)/reports/ir_floorplan.rpt $(OPENROAD) flow/ir_floorplan.tcl

# Insertion delay and skew of each clock, by mode and corner, on the final layout.
clock-report:
	$(OPENROAD) scripts/clock_report.tcl

# PROJECT CHECKS
CHECK_DB ?= $(BUILD)/3_3_placed.odb
export CHECK_DB

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# The same check on settings that put signals on M9 must fail on that item alone, and
# on a database with one plain flop added outside the chains, on the scan item alone.
check-floorplan-fails:
	CHECK_CONFIG=tests/cases/check_floorplan_layers.mk $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/reports/check_floorplan_fails.log; test $$? -eq 1
	grep -q '^FAIL routing_layers' $(BUILD)/reports/check_floorplan_fails.log
	CHECK_DB=$(CHECK_DB) BAD_DB=$(BUILD)/reports/unscanned_flop.odb $(OPENROAD) tests/cases/unscanned_flop.tcl > /dev/null
	CHECK_DB=$(BUILD)/reports/unscanned_flop.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/reports/check_floorplan_unscanned.log; test $$? -eq 1
	grep -q '^FAIL scan_chains .* 1 other flops outside the scan plan unscanned_flop' $(BUILD)/reports/check_floorplan_unscanned.log
	test `grep -c '^FAIL' $(BUILD)/reports/check_floorplan_unscanned.log` -eq 1

# Shift mode on a netlist, through every chain at once. SRAM_MODEL may name another view.
NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_CUT := build/own/scan_cut

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(SCAN_CHAINS)

# One link of chain 3 cut in a copy of the netlist: an open SI must stop the trace,
# and an SE tied low must spoil the shifted stream.
scan-shift-fails:
	mkdir -p $(SCAN_CUT)
	python3 tests/cases/scan_cut_link.py $(NETLIST) $(SCAN_CHAINS) 3 400 SI $(SCAN_CUT)/open_si.v
	scripts/scan_shift.sh $(SCAN_CUT)/open_si.v $(SCAN_CHAINS) > $(SCAN_CUT)/open_si.log 2>&1; test $$? -ne 0
	grep -q '^trace chains: error, chain 3 stops after' $(SCAN_CUT)/open_si.log
	python3 tests/cases/scan_cut_link.py $(NETLIST) $(SCAN_CHAINS) 3 400 SE $(SCAN_CUT)/low_se.v
	scripts/scan_shift.sh $(SCAN_CUT)/low_se.v $(SCAN_CHAINS) > $(SCAN_CUT)/low_se.log 2>&1; test $$? -ne 0
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(SCAN_CUT)/low_se.log
	grep -q '^scan shift: chain 3, .* bits wrong' $(SCAN_CUT)/low_se.log

# The synthesized divider and adder trees proved equal to their RTL modules, where the
# sign-off rtl check could not pair registers. The sign-off equiv check relates the final
# netlist to the synthesized one.
SYNTH_NETLIST ?= $(BUILD)/1_synth.v

module-equiv:
	python3 scripts/module_equiv.py $(SYNTH_NETLIST) u_div dbf_div
	python3 scripts/module_equiv.py $(SYNTH_NETLIST) u_tree dbf_tree TAPS=13

# Two flops of the divider with their inputs swapped must fail the proof on those registers.
module-equiv-fails:
	mkdir -p build/own
	python3 tests/cases/swap_flop_inputs.py $(SYNTH_NETLIST) 'dbf_div$$dbf.u_div' build/own/div_swapped.v
	python3 scripts/module_equiv.py build/own/div_swapped.v u_div dbf_div > build/own/div_swapped.log 2>&1; test $$? -ne 0
	grep -q 'unproven .g_digit.0..g_carry.divisor_q.10._gold' build/own/div_swapped.log

# Control outputs after minimum resets, on the RTL and on FOUR_STATE_NETLIST when set.
FOUR_STATE_NETLIST ?=

four-state:
	scripts/four_state.sh rtl
	$(if $(FOUR_STATE_NETLIST),scripts/four_state.sh $(FOUR_STATE_NETLIST))

four-state-fails:
	for reset in rst_n ring_rst_n; do \
	  scripts/four_state.sh rtl +undriven=$$reset > build/own/four_state_$$reset.log 2>&1; test $$? -ne 0 || exit 1; \
	  grep -q 'FOUR STATE FAIL' build/own/four_state_$$reset.log || exit 1; \
	done

# Port runs on the RTL: both resets at their minimum, stream errors at a frame's end with a COMMIT waiting,
# shadow writes on a ring reset's first edge, and frames of alternating width. On release 2.0's RTL the first
# three must fail, and so must a power-up from some random states.
PORT_BENCH_RELEASE := 9c10598

.PHONY: port-bench port-bench-fails

port-bench:
	scripts/port_bench.sh build/own/port_bench

port-bench-fails:
	tmp=$$(mktemp -d) && git archive $(PORT_BENCH_RELEASE) rtl design.json | tar -x -C $$tmp && \
	  RTL=$$tmp/rtl DESIGN_JSON=$$tmp/design.json EXPECT=defects scripts/port_bench.sh build/own/port_bench_release; \
	  status=$$?; rm -rf $$tmp; exit $$status

OWN_CHECKS := check-floorplan check-floorplan-fails scan-shift four-state port-bench module-equiv handoff-check handoff-check-fails \
  handoff-sdc-check handoff-sdc-check-fails handoff-pin-access handoff-pin-access-fails pin-compare pin-compare-fails \
  eco-changes-check eco-changes-check-fails clock-report
OWN_EXTRA ?=

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS) $(OWN_EXTRA); do \
	  $(MAKE) --no-print-directory $$target FOUR_STATE_NETLIST=$(NETLIST) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed$$failed"; exit 1; fi; \
	echo "own checks: $(OWN_CHECKS) $(OWN_EXTRA) passed on $(NETLIST)"

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD) build/orfs

# HAND-OFF
# Views of the block for the chip, from the final layout and the signed-off SDC.
# Each timing view is written in a session of its own with one corner loaded.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := func:SS func:TT func:FF shift:SS shift:FF
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
SIGNOFF_OUT ?= build/signoff/dbf_1200
HARNESS := $(HANDOFF)/check
HARNESS_TOLERANCE := 5

.PHONY: handoff handoff-views handoff-power handoff-check handoff-check-fails

handoff: finish
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	cp $(BUILD)/final.gds $(HANDOFF)/dbf.gds
	cp $(BUILD)/final.v $(HANDOFF)/dbf.v
	cp $(BUILD)/final_power.v $(HANDOFF)/dbf_power.v
	rm -f $(HANDOFF)/dbf_func.sdc $(HANDOFF)/dbf_shift.sdc
	for mode in func shift; do \
	  sed '/^[[:space:]]*set_driving_cell/d' constraints/$$mode.sdc > $(HANDOFF)/work/$$mode.sdc; \
	done
	HANDOFF_ODB=$(BUILD)/final.odb HANDOFF_LEF=$(HANDOFF)/dbf.lef HANDOFF_PINS=$(HANDOFF)/dbf_pins.txt \
	  openroad -python -no_splash -threads 4 scripts/handoff_lef.py
	HANDOFF_BUILD=$(BUILD) $(HANDOFF_OPENROAD) flow/handoff_extract.tcl > $(HANDOFF)/logs/extract.log 2>&1 || \
	  { tail -5 $(HANDOFF)/logs/extract.log; exit 1; }
	$(MAKE) --no-print-directory handoff-sdc
	for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; log=$(HANDOFF)/logs/timing_$${mode}_$$corner.log; \
	  HANDOFF_BUILD=$(BUILD) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(HANDOFF_OPENROAD) flow/handoff_timing.tcl > $$log 2>&1 || { grep -v STA-1212 $$log | tail -5; exit 1; }; \
	  tail -1 $$log; \
	done
	python3 scripts/handoff_liberty.py $(HANDOFF)/work $(HANDOFF) $(HANDOFF_VIEWS)

# The virus activity and the IR report come from the sign-off run on this layout.
handoff-power:
	@test -d $(SIGNOFF_OUT)/power -a -d $(SIGNOFF_OUT)/ir || \
	  { echo "handoff: no sign-off power and IR run in $(SIGNOFF_OUT), run the sign-off on this layout first"; exit 1; }
	mkdir -p $(HANDOFF)
	python3 scripts/handoff_ir.py $(SIGNOFF_OUT) $(HANDOFF) signoff/dbf_1200.limits.toml

# The chip harness reads the views into a top of its own and times every port at SS
# (setup) and FF (hold), against the flat netlist with its SPEF under the same SDC.
HARNESS_ABSTRACT = HARNESS_SIDE=abstract HARNESS_TECH_LEF=$(HARNESS)/tech_overlap.lef HARNESS_WORK=$(HARNESS) \
  HARNESS_PINS=$(HANDOFF)/dbf_pins.txt HARNESS_ARRIVAL=$(HANDOFF)/dbf_clock_arrival.txt

$(HARNESS)/flat_%.tsv: $(BUILD)/final.v $(HANDOFF)/dbf_rc_slow.spef $(HANDOFF)/dbf_rc_fast.spef constraints/func.sdc scripts/chip_harness.tcl
	mkdir -p $(HARNESS)
	HARNESS_SIDE=flat HARNESS_CORNER=$* HARNESS_NETLIST=$(BUILD)/final.v HARNESS_OUT=$@ \
	  HARNESS_SPEF=$(HANDOFF)/dbf_rc_$(if $(filter FF,$*),fast,slow).spef \
	  $(HANDOFF_OPENROAD) scripts/chip_harness.tcl > $(HARNESS)/flat_$*.log 2>&1 || { rm -f $@; tail -5 $(HARNESS)/flat_$*.log; exit 1; }

$(HARNESS)/tech_overlap.lef: $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	mkdir -p $(HARNESS)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' -e 's/^#END OVERLAP/END OVERLAP/' $< > $@
	grep -q '^LAYER OVERLAP' $@

handoff-check: $(HARNESS)/flat_SS.tsv $(HARNESS)/flat_FF.tsv $(HARNESS)/tech_overlap.lef
	for corner in SS FF; do \
	  $(HARNESS_ABSTRACT) HARNESS_CORNER=$$corner HARNESS_LEF=$(HANDOFF)/dbf.lef HARNESS_LIB=$(HANDOFF)/dbf_func_$$corner.lib \
	    HARNESS_OUT=$(HARNESS)/abstract_$$corner.tsv $(HANDOFF_OPENROAD) scripts/chip_harness.tcl \
	    > $(HARNESS)/abstract_$$corner.log 2>&1 || { tail -5 $(HARNESS)/abstract_$$corner.log; exit 1; }; \
	done
	python3 scripts/chip_harness.py --tolerance $(HARNESS_TOLERANCE) --table $(HARNESS)/ports.txt \
	  SS:setup:$(HARNESS)/flat_SS.tsv:$(HARNESS)/abstract_SS.tsv FF:hold:$(HARNESS)/flat_FF.tsv:$(HARNESS)/abstract_FF.tsv

# A view with the setup arc of s_axis_tdata[5] removed must fail on that port, and a
# LEF with ring_out_valid moved onto the notch edge must fail on that pin.
HARNESS_BAD := $(HARNESS)/bad

handoff-check-fails: $(HARNESS)/flat_SS.tsv $(HARNESS)/tech_overlap.lef
	mkdir -p $(HARNESS_BAD)
	python3 tests/cases/handoff_break_view.py drop-arc $(HANDOFF)/dbf_func_SS.lib 's_axis_tdata[5]' $(HARNESS_BAD)/dbf_func_SS.lib
	$(HARNESS_ABSTRACT) HARNESS_CORNER=SS HARNESS_LEF=$(HANDOFF)/dbf.lef HARNESS_LIB=$(HARNESS_BAD)/dbf_func_SS.lib \
	  HARNESS_OUT=$(HARNESS_BAD)/no_arc.tsv $(HANDOFF_OPENROAD) scripts/chip_harness.tcl > $(HARNESS_BAD)/no_arc_sta.log 2>&1
	python3 scripts/chip_harness.py SS:setup:$(HARNESS)/flat_SS.tsv:$(HARNESS_BAD)/no_arc.tsv > $(HARNESS_BAD)/no_arc.log; test $$? -eq 1
	grep -q '^FAIL s_axis_tdata\[5\] setup SS: flat [0-9.]* ps, abstract None ps' $(HARNESS_BAD)/no_arc.log
	python3 tests/cases/handoff_break_view.py notch-pin $(HANDOFF)/dbf.lef ring_out_valid $(HARNESS_BAD)/dbf.lef
	$(HARNESS_ABSTRACT) HARNESS_CORNER=SS HARNESS_LEF=$(HARNESS_BAD)/dbf.lef HARNESS_LIB=$(HANDOFF)/dbf_func_SS.lib \
	  HARNESS_OUT=$(HARNESS_BAD)/notch_pin.tsv $(HANDOFF_OPENROAD) scripts/chip_harness.tcl > $(HARNESS_BAD)/notch_pin_sta.log 2>&1
	python3 scripts/chip_harness.py SS:setup:$(HARNESS)/flat_SS.tsv:$(HARNESS_BAD)/notch_pin.tsv > $(HARNESS_BAD)/notch_pin.log; test $$? -eq 1
	grep -q '^FAIL lef pin ring_out_valid lies on the notch edge' $(HARNESS_BAD)/notch_pin.log

# A chip router must reach every signal pin of the abstract from outside the block, with
# no DRC marker and no open net. A copy of the LEF with s_axis_tdata[5] under an
# obstruction must fail on that pin alone.
PIN_ACCESS := $(HANDOFF)/pin_access
PIN_ACCESS_LEF ?= $(HANDOFF)/dbf.lef
PIN_ACCESS_RUN = PIN_ACCESS_TECH_LEF=$(HARNESS)/tech_overlap.lef $(HANDOFF_OPENROAD) scripts/pin_access.tcl

.PHONY: handoff-pin-access handoff-pin-access-fails

handoff-pin-access: $(HARNESS)/tech_overlap.lef
	mkdir -p $(PIN_ACCESS)/abstract
	PIN_ACCESS_LEF=$(PIN_ACCESS_LEF) PIN_ACCESS_WORK=$(PIN_ACCESS)/abstract $(PIN_ACCESS_RUN) > $(PIN_ACCESS)/abstract/route.log 2>&1 || \
	  { grep '^FAIL' $(PIN_ACCESS)/abstract/route.log; tail -2 $(PIN_ACCESS)/abstract/route.log; exit 1; }
	tail -2 $(PIN_ACCESS)/abstract/route.log

handoff-pin-access-fails: $(HARNESS)/tech_overlap.lef
	mkdir -p $(PIN_ACCESS)/enclosed
	python3 tests/cases/enclose_pin.py $(PIN_ACCESS_LEF) 's_axis_tdata[5]' $(PIN_ACCESS)/enclosed/dbf.lef
	PIN_ACCESS_LEF=$(PIN_ACCESS)/enclosed/dbf.lef PIN_ACCESS_WORK=$(PIN_ACCESS)/enclosed $(PIN_ACCESS_RUN) \
	  > $(PIN_ACCESS)/enclosed/route.log 2>&1; test $$? -eq 1
	grep -q "^FAIL pin s_axis_tdata\[5\] is reached through the block's obstruction on M4" $(PIN_ACCESS)/enclosed/route.log
	test `grep -c '^FAIL' $(PIN_ACCESS)/enclosed/route.log` -eq 1

# PINS AGAINST RELEASE 1.1
# The abstract's pin shapes, direction and use against those of release 1.1, read from
# its release commit. PINS_MOVED names a pin that a report shows must move (none). A copy
# with ring_out_valid moved onto the notch edge must fail on that pin alone.
PINS_BEFORE_COMMIT = $(RELEASE_1.1)
PINS_BEFORE := $(HANDOFF)/pins_1.1/dbf.lef
PINS_MOVED ?=

.PHONY: pin-compare pin-compare-fails

$(PINS_BEFORE):
	mkdir -p $(@D)
	git show $(PINS_BEFORE_COMMIT):views/dbf.lef > $@.part && mv $@.part $@

pin-compare: $(PINS_BEFORE)
	python3 scripts/pin_compare.py $(PINS_BEFORE) $(HANDOFF)/dbf.lef $(if $(PINS_MOVED),--moved $(PINS_MOVED))

pin-compare-fails: $(PINS_BEFORE)
	mkdir -p $(HANDOFF)/pins_1.1/bad
	python3 tests/cases/handoff_break_view.py notch-pin $(HANDOFF)/dbf.lef ring_out_valid $(HANDOFF)/pins_1.1/bad/dbf.lef
	python3 scripts/pin_compare.py $(PINS_BEFORE) $(HANDOFF)/pins_1.1/bad/dbf.lef > $(HANDOFF)/pins_1.1/bad/compare.log; test $$? -eq 1
	grep -q '^FAIL pin ring_out_valid: shapes' $(HANDOFF)/pins_1.1/bad/compare.log
	test `grep -c '^FAIL' $(HANDOFF)/pins_1.1/bad/compare.log` -eq 1

# PLAIN SDC VIEWS
# The sign-off SDC sources /opt/signoff/sdc.tcl for at_mean_arrival, which a chip's STA
# lacks. Each mode is written again for each corner of HANDOFF_VIEWS with its budgets
# resolved to numbers on the final layout, one session a view, after the extraction.
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_SDC_WORK ?= $(HARNESS)/sdc
HANDOFF_SDC_RUNS := func_SS func_TT func_FF shift_SS shift_FF
HANDOFF_SDC_KIT_RUNS := func_SS func_FF
HANDOFF_SDC_TOLERANCE := 0.01
HANDOFF_STA := sta -no_init -no_splash -threads 4 -exit
HANDOFF_SDC_SESSION = HANDOFF_SDC_MODE=$(firstword $(subst _, ,$(1))) HANDOFF_SDC_CORNER=$(lastword $(subst _, ,$(1))) \
  HANDOFF_SDC_NETLIST=$(BUILD)/final.v HANDOFF_SDC_SPEF=$(HANDOFF)/dbf_rc_$(if $(filter %_FF,$(1)),fast,slow).spef

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-fails

handoff-sdc:
	mkdir -p $(HANDOFF_SDC_DIR)/logs
	for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; log=$(HANDOFF_SDC_DIR)/logs/sdc_$${mode}_$$corner.log; \
	  HANDOFF_BUILD=$(BUILD) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $$log 2>&1 || { grep -v 'STA-1212\|STA-1010' $$log | tail -5; exit 1; }; \
	  tail -1 $$log; \
	done

# Every port's setup and hold slack at each corner of each view, from the flat netlist
# and its SPEF: once with the sign-off SDC read as the sign-off reads it (openroad, with
# /opt/signoff/sdc.tcl), once with the plain view alone (sta, netlist, SPEF and Liberty),
# both on the Liberty as the sign-off mends it. In func mode the plain view is also read
# on the kit's Liberty as it stands, which a chip's STA may have, against the same runs.
$(HANDOFF_SDC_WORK)/signoff_%.tsv: $(BUILD)/final.v $(HANDOFF)/dbf_rc_slow.spef $(HANDOFF)/dbf_rc_fast.spef \
  constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl scripts/handoff_sdc_check.tcl scripts/timer_liberty.tcl
	mkdir -p $(@D)
	HANDOFF_SDC_SIDE=signoff $(call HANDOFF_SDC_SESSION,$*) HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc_check.tcl > $(@D)/signoff_$*.log 2>&1 || \
	  { rm -f $@; grep -v 'STA-1212\|STA-1010' $(@D)/signoff_$*.log | tail -5; exit 1; }

$(HANDOFF_SDC_WORK)/plain_%.tsv: $(HANDOFF_SDC_DIR)/dbf_%.sdc $(BUILD)/final.v $(HANDOFF)/dbf_rc_slow.spef \
  $(HANDOFF)/dbf_rc_fast.spef scripts/handoff_sdc_check.tcl scripts/timer_liberty.tcl
	mkdir -p $(@D)
	HANDOFF_SDC_SIDE=plain $(call HANDOFF_SDC_SESSION,$*) HANDOFF_SDC_VIEW=$< HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(@D)/plain_$*.log 2>&1 || \
	  { rm -f $@; grep -v 'STA-1212\|STA-1010' $(@D)/plain_$*.log | tail -5; exit 1; }

$(HANDOFF_SDC_WORK)/kit_%.tsv: $(HANDOFF_SDC_DIR)/dbf_%.sdc $(BUILD)/final.v $(HANDOFF)/dbf_rc_slow.spef \
  $(HANDOFF)/dbf_rc_fast.spef scripts/handoff_sdc_check.tcl scripts/timer_liberty.tcl
	mkdir -p $(@D)
	HANDOFF_SDC_SIDE=plain HANDOFF_SDC_LIBERTY=kit $(call HANDOFF_SDC_SESSION,$*) HANDOFF_SDC_VIEW=$< HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(@D)/kit_$*.log 2>&1 || \
	  { rm -f $@; grep -v 'STA-1212\|STA-1010' $(@D)/kit_$*.log | tail -5; exit 1; }

handoff-sdc-check: $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_WORK)/signoff_$(run).tsv $(HANDOFF_SDC_WORK)/plain_$(run).tsv) \
  $(foreach run,$(HANDOFF_SDC_KIT_RUNS),$(HANDOFF_SDC_WORK)/kit_$(run).tsv)
	python3 scripts/handoff_sdc_check.py --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  $(foreach run,$(HANDOFF_SDC_RUNS),$(run):$(HANDOFF_SDC_WORK)/signoff_$(run).tsv:$(HANDOFF_SDC_WORK)/plain_$(run).tsv) \
	  $(foreach run,$(HANDOFF_SDC_KIT_RUNS),$(run)_kit:$(HANDOFF_SDC_WORK)/signoff_$(run).tsv:$(HANDOFF_SDC_WORK)/kit_$(run).tsv) \
	  > $(HANDOFF_SDC_WORK)/check.log; status=$$?; grep -v '^port ' $(HANDOFF_SDC_WORK)/check.log; exit $$status

# A view with the setup budget of m_axis_* moved by 0.05 ps must fail on those ports
# alone, and the sign-off SDC under the generator's first line, still sourcing
# /opt/signoff/sdc.tcl, must be refused as a view and fail the comparison.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_WORK)/bad

handoff-sdc-check-fails: $(HANDOFF_SDC_WORK)/signoff_func_SS.tsv
	mkdir -p $(HANDOFF_SDC_BAD)
	python3 tests/cases/handoff_sdc_break.py $(HANDOFF_SDC_DIR)/dbf_func_SS.sdc set_output_delay max '[get_ports m_axis_*]' 0.05 \
	  $(HANDOFF_SDC_BAD)/dbf_func_SS.sdc
	HANDOFF_SDC_SIDE=plain $(call HANDOFF_SDC_SESSION,func_SS) HANDOFF_SDC_VIEW=$(HANDOFF_SDC_BAD)/dbf_func_SS.sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF_SDC_BAD)/budget.tsv $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_SDC_BAD)/budget_sta.log 2>&1
	python3 scripts/handoff_sdc_check.py --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  func_SS:$(HANDOFF_SDC_WORK)/signoff_func_SS.tsv:$(HANDOFF_SDC_BAD)/budget.tsv > $(HANDOFF_SDC_BAD)/budget.log; test $$? -eq 1
	grep -q '^FAIL func SS setup m_axis_tdata\[5\]: sign-off [0-9.]* ps, plain [0-9.]* ps, delta -0\.0[45]' $(HANDOFF_SDC_BAD)/budget.log
	test $$(grep -c '^FAIL func SS setup m_axis_' $(HANDOFF_SDC_BAD)/budget.log) -eq 19
	test $$(grep -c '^FAIL' $(HANDOFF_SDC_BAD)/budget.log) -eq 19
	{ head -1 $(HANDOFF_SDC_DIR)/dbf_func_SS.sdc; cat constraints/func.sdc; } > $(HANDOFF_SDC_BAD)/sourcing.sdc
	HANDOFF_SDC_SIDE=plain $(call HANDOFF_SDC_SESSION,func_SS) HANDOFF_SDC_VIEW=$(HANDOFF_SDC_BAD)/sourcing.sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF_SDC_BAD)/sourcing.tsv $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_SDC_BAD)/sourcing_sta.log 2>&1; \
	  test $$? -ne 0
	grep -q '^handoff sdc check: .*sourcing.sdc is not plain SDC: source /opt/signoff/sdc.tcl' $(HANDOFF_SDC_BAD)/sourcing_sta.log
	python3 scripts/handoff_sdc_check.py --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  func_SS:$(HANDOFF_SDC_WORK)/signoff_func_SS.tsv:$(HANDOFF_SDC_BAD)/sourcing.tsv > $(HANDOFF_SDC_BAD)/sourcing.log; test $$? -eq 1
	grep -q '^FAIL func SS: cannot read .*sourcing.tsv' $(HANDOFF_SDC_BAD)/sourcing.log

# PICTURES
# The pictures are always redrawn, so that a BUILD from another run never leaves stale ones.
PICTURES_DIR ?= runs
PYTHON_EXE ?= python3

.PHONY: pictures

$(BUILD)/clock_tree.txt: $(BUILD)/final.odb scripts/clock_tree_dump.tcl
	CLOCK_DB=$< CLOCK_DUMP=$@ $(OPENROAD) scripts/clock_tree_dump.tcl > /dev/null

pictures: $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/clock_tree.txt
	mkdir -p $(PICTURES_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.gds $(PICTURES_DIR)/dbf_layout.png 1200
	$(PYTHON_EXE) scripts/layout_picture.py --overview $(BUILD)/final.def $(PICTURES_DIR)/dbf_overview.png 800 'spare_*'
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(BUILD)/clock_tree.txt $(PICTURES_DIR)/dbf_clock_tree.png 1200

# RELEASES
# Releases 1.0 and 1.1 are rebuilt from their release commits, each in a tree of its
# own under build/release, and judged there as their README states: make signoff, which
# builds the layouts and their views, runs the project's own checks and the sign-off
# command. The log of each rebuild is build/release/VERSION.log; the verdict lines are
# its SIGNOFF lines and its own-check summaries.
RELEASE_1.0 := c7ee23314f535274e0cce03d6d369f794c5ee357
RELEASE_1.1 := c873aba29c94b11905e5d996ac98406af299adc3
RELEASE_JOBS ?= 1

.PHONY: release-1.0 release-1.1 releases

releases: release-1.0 release-1.1

release-1.0 release-1.1: release-%:
	@test -n "$(RELEASE_$*)" || { echo "release $*: no release commit"; exit 1; }
	rm -rf build/release/$*
	mkdir -p build/release/$*
	git archive $(RELEASE_$*) | tar -x -C build/release/$*
	cd build/release/$* && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  $(MAKE) -j$(RELEASE_JOBS) signoff THREADS=$(THREADS) > ../$*.log 2>&1; status=$$?; \
	  grep -E '^SIGNOFF|^own checks' ../$*.log; exit $$status
