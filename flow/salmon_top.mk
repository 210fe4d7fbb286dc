TOP_BUILD ?= build/salmon_top
TOP_FLOW = flow/salmon_top
TOP_SDC ?= constraints/salmon_top.sdc
TOP_JSON ?= designs/salmon_top.json
TOP_ORFS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/salmon_top/base
TOP_PART_VIEWS ?= $(TOP_BUILD)/part
TOP_PART_DB ?= build/salmon_part/6_final.odb
TOP_PART_SDC ?= constraints/salmon_part.sdc

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) TOP_PART_VIEWS=$(TOP_PART_VIEWS)
TOP_THREADS ?= 8
TOP_OPENROAD = openroad -threads $(TOP_THREADS) -exit -no_init
KEEPOUT_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: top-synth top-abstract top-floorplan top-pdn top-scan top-place top-keepout top-keepout-test top-cts top-route \
  top-droute top-reroute top-finish top-eco top-gds top-grid top-grid-test top-keepout-final top-antenna top-antenna-test top-trunk

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/stamps/1_synth.sha: STAMP_INPUTS = $(TOP_JSON) $(TOP_FLOW)/config.mk $(TOP_FLOW)/canonicalize.tcl $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth.sha
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_BUILD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk DESIGN_JSON=$(TOP_JSON) \
	  SDC_FILE=$(TOP_SDC) WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=4 $(TOP_ORFS)/1_2_yosys.v
	cp $(TOP_ORFS)/1_2_yosys.v $@

# partition views, one corner a session, from an sdc without drivers
TOP_PART_CORNERS = slow typ fast
TOP_PART_EARLY = $(TOP_PART_CORNERS:%=$(TOP_PART_VIEWS)/salmon_part_%_min.lib)
top-abstract: $(TOP_PART_VIEWS)/salmon_part.lef $(TOP_PART_VIEWS)/salmon_part_slow.lib \
  $(TOP_PART_VIEWS)/salmon_part_typ.lib $(TOP_PART_VIEWS)/salmon_part_fast.lib $(TOP_PART_EARLY)

$(TOP_BUILD)/stamps/views.sha: STAMP_INPUTS = $(TOP_PART_SDC) $(TOP_FLOW)/views.sdc $(TOP_FLOW)/abstract.tcl \
  flow/common/timing_model.tcl
$(TOP_PART_VIEWS)/salmon_part_views.sdc: $(TOP_BUILD)/stamps/views.sha
	mkdir -p $(TOP_PART_VIEWS)
	sed '/set_driving_cell/d' $(TOP_PART_SDC) > $@
	cat $(TOP_FLOW)/views.sdc >> $@

$(TOP_PART_VIEWS)/salmon_part.lef: $(TOP_PART_DB) $(TOP_BUILD)/stamps/views.sha
	mkdir -p $(TOP_PART_VIEWS)
	$(TOP_ENV) TOP_PART_DB=$(TOP_PART_DB) $(TOP_OPENROAD) -log $(TOP_PART_VIEWS)/lef.log $(TOP_FLOW)/abstract.tcl

# a routed partition's models are timed on sign-off's own extraction at each corner, an earlier stage's on estimates
TOP_PART_PARASITICS = build/signoff/part_parasitics
TOP_PART_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(TOP_PART_DB))),$(TOP_PART_PARASITICS)/parasitics)
$(TOP_PART_PARASITICS)/parasitics/slow_1p08V_125C.spef: $(TOP_PART_DB)
	signoff run signoff/salmon_part.toml --only parasitics -j 4 --out $(TOP_PART_PARASITICS)
	test -f $@

$(TOP_PART_VIEWS)/salmon_part_%.lib: $(TOP_PART_DB) $(if $(TOP_PART_SPEF),$(TOP_PART_PARASITICS)/parasitics/slow_1p08V_125C.spef) \
  $(TOP_PART_VIEWS)/salmon_part_views.sdc
	$(TOP_ENV) TOP_PART_DB=$(TOP_PART_DB) TOP_PART_SPEF=$(TOP_PART_SPEF) TOP_PART_CORNER=$* $(TOP_OPENROAD) \
	  -log $(TOP_PART_VIEWS)/$*.log $(TOP_FLOW)/abstract.tcl

# earliest models, each from its corner's latest model in a session of its own, read by the level above with -min
$(TOP_BUILD)/stamps/early_views.sha: STAMP_INPUTS = $(TOP_FLOW)/abstract_early.tcl flow/common/early_model.tcl
$(TOP_PART_EARLY): $(TOP_PART_VIEWS)/salmon_part_%_min.lib: $(TOP_PART_VIEWS)/salmon_part_%.lib $(TOP_BUILD)/stamps/early_views.sha
	$(TOP_ENV) TOP_PART_DB=$(TOP_PART_DB) TOP_PART_SPEF=$(TOP_PART_SPEF) TOP_PART_CORNER=$* $(TOP_OPENROAD) \
	  -log $(TOP_PART_VIEWS)/$*_min.log $(TOP_FLOW)/abstract_early.tcl

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/stamps/2_floorplan.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_PART_VIEWS)/salmon_part.lef $(TOP_PART_VIEWS)/salmon_part_slow.lib $(TOP_BUILD)/stamps/2_floorplan.sha
	$(TOP_ENV) TOP_NETLIST=$< $(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log $(TOP_FLOW)/floorplan.tcl

top-pdn: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/stamps/3_pdn.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/stamps/3_pdn.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/3_pdn.log $(TOP_FLOW)/pdn.tcl

top-scan: $(TOP_BUILD)/4_scan.odb

$(TOP_BUILD)/stamps/4_scan.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/stamps/4_scan.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/4_scan.log $(TOP_FLOW)/scan.tcl

top-place: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/stamps/5_place.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_SDC) constraints/grade1.tcl $(TOP_FLOW)/place.tcl flow/common/spares.tcl flow/common/spare_plan.tcl flow/common/decap.tcl
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/stamps/5_place.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/5_place.log $(TOP_FLOW)/place.tcl

top-keepout: $(TOP_BUILD)/5_place.odb
	python3 scripts/check_keepout.py $<

# the bad case must be caught as a finding, not as a crash
top-keepout-test:
	mkdir -p $(TOP_BUILD)
	python3 scripts/check_keepout.py $(KEEPOUT_LEFS) tests/cases/keepout_cell.def > $(TOP_BUILD)/keepout_test.log; \
	  status=$$?; cat $(TOP_BUILD)/keepout_test.log; test $$status -eq 1
	grep -q "^  cell u_monitor_buf" $(TOP_BUILD)/keepout_test.log

# supply shapes and pins on the manufacturing grid, which holds only while the keep-out's edges do
top-grid: $(TOP_BUILD)/3_pdn.odb
	python3 scripts/check_grid.py $<

top-grid-test:
	mkdir -p $(TOP_BUILD)
	python3 scripts/check_grid.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef tests/cases/grid_offgrid.def \
	  > $(TOP_BUILD)/grid_test.log; status=$$?; cat $(TOP_BUILD)/grid_test.log; test $$status -eq 1
	grep -q "^  shape on TopMetal2 VDD at 5.0000 1000.0000 5141.6280 1004.0000$$" $(TOP_BUILD)/grid_test.log
	grep -q "^  pin on TopMetal2 VDD at 5.0000 1000.0000 5141.6280 1004.0000$$" $(TOP_BUILD)/grid_test.log
	test $$(grep -c "^  " $(TOP_BUILD)/grid_test.log) -eq 2

top-cts: $(TOP_BUILD)/6_cts.odb

$(TOP_BUILD)/stamps/6_cts.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/stage.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl $(TOP_SDC) constraints/grade1.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/trunk_rule.tcl flow/common/spares.tcl flow/common/spare_plan.tcl
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb $(TOP_PART_VIEWS)/salmon_part_fast.lib $(TOP_BUILD)/stamps/6_cts.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/6_cts.log $(TOP_FLOW)/cts.tcl

top-route: $(TOP_BUILD)/7_groute.odb

$(TOP_BUILD)/stamps/7_groute.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/stage.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl $(TOP_SDC) constraints/grade1.tcl $(TOP_FLOW)/route.tcl flow/common/trunk_guides.tcl flow/common/parasitics.tcl
$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/stamps/7_groute.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/7_groute.log $(TOP_FLOW)/route.tcl

top-droute: $(TOP_BUILD)/8_droute.odb

$(TOP_BUILD)/stamps/8_droute.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/stage.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl $(TOP_SDC) constraints/grade1.tcl $(TOP_FLOW)/droute.tcl flow/common/trunk_guides.tcl flow/common/parasitics.tcl flow/common/decap.tcl
$(TOP_BUILD)/8_droute.odb: $(TOP_BUILD)/7_groute.odb $(TOP_BUILD)/stamps/8_droute.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/8_droute.log $(TOP_FLOW)/droute.tcl

top-reroute: $(TOP_BUILD)/9_route.odb

$(TOP_BUILD)/stamps/9_route.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/stage.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl $(TOP_FLOW)/reroute.tcl $(TOP_FLOW)/guide_pieces.tcl flow/common/parasitics.tcl flow/common/decap.tcl
$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/8_droute.odb $(TOP_BUILD)/stamps/9_route.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/9_route.log $(TOP_FLOW)/reroute.tcl

top-finish: $(TOP_BUILD)/10_final.odb

$(TOP_BUILD)/stamps/10_final.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/stage.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl $(TOP_SDC) constraints/grade1.tcl $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/guide_pieces.tcl flow/common/decap.tcl \
  flow/common/repair_limits.tcl flow/common/trunk_guides.tcl flow/common/rebuffer_chains.tcl flow/common/parasitics.tcl
$(TOP_BUILD)/10_final.odb: $(TOP_BUILD)/9_route.odb $(TOP_BUILD)/stamps/10_final.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/10_final.log $(TOP_FLOW)/finish.tcl

top-eco: $(TOP_BUILD)/11_final.odb

# the last slew and capacitance misses, repaired on the finished database's extracted wires
$(TOP_BUILD)/stamps/11_final.sha: STAMP_INPUTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/stage.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl $(TOP_SDC) constraints/grade1.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/guide_pieces.tcl $(TOP_FLOW)/extract.tcl scripts/spef_split.py $(TOP_FLOW)/trunk_rule.tcl flow/common/decap.tcl \
  flow/common/repair_limits.tcl flow/common/trunk_guides.tcl flow/common/parasitics.tcl
$(TOP_BUILD)/11_final.odb: $(TOP_BUILD)/10_final.odb $(TOP_BUILD)/stamps/11_final.sha
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/11_final.log $(TOP_FLOW)/eco.tcl

# the DEF is streamed with the partitions' and the SRAMs' own layouts merged in
TOP_PART_GDS ?= build/salmon_part/6_final.gds
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_GDS_INPUTS = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/gds/$(m).gds) $(TOP_PART_GDS)

top-gds: $(TOP_BUILD)/11_final.gds

# the technology file names its LEFs relative to the DEF's folder, or the GDS loses its vias
$(TOP_BUILD)/klayout.lyt: $(TOP_PART_VIEWS)/salmon_part.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) $(TOP_PART_VIEWS)/salmon_part.lef \
	  --reference-dir $(TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map

# the SRAMs' own GDS leaves some of their bit-cell kit empty, and the keep-out's blockages have no layer
$(TOP_BUILD)/11_final.gds: $(TOP_BUILD)/11_final.odb $(TOP_BUILD)/klayout.lyt $(TOP_GDS_INPUTS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=salmon_top -rd in_def=$(TOP_BUILD)/11_final.def -rd in_files="$(TOP_GDS_INPUTS)" \
	  -rd seal_file= -rd out_file=$(TOP_BUILD)/11_final_top.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/11_gds.log 2>&1
	! grep -v "Matches GDS_ALLOW_EMPTY\|purpose 'BLOCKAGE'\|purpose 'BLK'" $(TOP_BUILD)/11_gds.log | grep -qi 'warn\|error'
	mv $(TOP_BUILD)/11_final_top.gds $@

top-keepout-final: $(TOP_BUILD)/11_final.odb $(TOP_BUILD)/11_final.gds
	python3 scripts/check_keepout.py $(TOP_BUILD)/11_final.odb
	python3 scripts/check_keepout.py $(TOP_BUILD)/11_final.gds
	python3 scripts/check_grid.py $(TOP_BUILD)/11_final.odb

# the partitions' abstract carries no antenna values, so the whole GDS is read again with the strict deck
top-antenna: $(TOP_BUILD)/11_final.gds
	ANTENNA_THREADS=8 scripts/antenna_strict.sh $< salmon_top $(TOP_BUILD)/antenna

# a Metal2 plate on an inverter's input with a diode that only Metal3 joins, which the kit's own deck passes
top-antenna-test:
	mkdir -p $(TOP_BUILD)/antenna_plate
	klayout -b -r tests/cases/antenna_plate.py -rd cells=$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds \
	  -rd out=$(TOP_BUILD)/antenna_plate/plate.gds
	! scripts/antenna_strict.sh $(TOP_BUILD)/antenna_plate/plate.gds antenna_plate $(TOP_BUILD)/antenna_plate/run \
	  > $(TOP_BUILD)/antenna_plate/result.txt 2>&1
	cat $(TOP_BUILD)/antenna_plate/result.txt
	grep -q '^Ant.b_Metal2 2$$' $(TOP_BUILD)/antenna_plate/result.txt

# every clock net above the leaves, and each net to a partition's clock pin, on Metal4 and Metal5 under the double rule
top-trunk: $(TOP_BUILD)/11_final.odb
	mkdir -p $(TOP_BUILD)/reports
	TRUNK_DB=$< TRUNK_CLOCKS="core_clk reg_clk" openroad -exit -no_init -no_splash scripts/trunk_report.tcl \
	  > $(TOP_BUILD)/reports/trunks.txt; status=$$?; tail -n 3 $(TOP_BUILD)/reports/trunks.txt; exit $$status
