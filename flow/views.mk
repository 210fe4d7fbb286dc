VIEWS_DIR ?= build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_OPENROAD = openroad -threads 4 -exit -no_init
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_CELL_CORNER_slow = slow_1p08V_125C
VIEW_CELL_CORNER_typ = typ_1p20V_25C
VIEW_CELL_CORNER_fast = fast_1p32V_m40C
VIEW_SRAM_CORNER_slow = slow_1p08V_125C
VIEW_SRAM_CORNER_typ = typ_1p20V_25C
VIEW_SRAM_CORNER_fast = fast_1p32V_m55C
VIEW_SPEF_slow = slow_1p08V_125C.spef
VIEW_SPEF_typ = typ_1p20V_25C.spef
VIEW_SPEF_fast = fast_1p32V_m40C.spef
VIEW_SPEF_CORNERS = slow fast
PART_PARASITICS = build/signoff/salmon_part/parasitics
TOP_PARASITICS = build/signoff/salmon_top/parasitics
PART_VIEWS_DIR = $(VIEWS_DIR)/salmon_part
TOP_VIEWS_DIR = $(VIEWS_DIR)/salmon_top
TOP_FINAL = $(TOP_BUILD)/11_final

.PHONY: views part-views top-views

views: part-views top-views

# the partition's LEF and timing models are the ones the top was built on
part-views: $(PART_VIEWS_DIR)/salmon_part.gds $(PART_VIEWS_DIR)/salmon_part.v $(VIEW_SPEF_CORNERS:%=$(PART_VIEWS_DIR)/salmon_part_%.spef) \
  $(PART_VIEWS_DIR)/salmon_part.lef $(VIEW_CORNERS:%=$(PART_VIEWS_DIR)/salmon_part_%.lib) \
  $(VIEW_MODES:%=$(PART_VIEWS_DIR)/salmon_part_%.sdc)

$(PART_VIEWS_DIR)/salmon_part.gds: $(PART_BUILD)/6_final.gds
$(PART_VIEWS_DIR)/salmon_part.v: $(PART_BUILD)/6_final.v
$(PART_VIEWS_DIR)/salmon_part.lef: $(TOP_PART_VIEWS)/salmon_part.lef
$(PART_VIEWS_DIR)/salmon_part.gds $(PART_VIEWS_DIR)/salmon_part.v $(PART_VIEWS_DIR)/salmon_part.lef:
	mkdir -p $(@D)
	cp $< $@

# parasitics from sign-off's own extraction, maximum RC at the slow corner and minimum at the fast one
$(PART_VIEWS_DIR)/salmon_part_%.spef: $(PART_PARASITICS)/slow_1p08V_125C.spef
	mkdir -p $(@D)
	cp $(PART_PARASITICS)/$(VIEW_SPEF_$*) $@

$(PART_VIEWS_DIR)/salmon_part_%.lib: $(TOP_PART_VIEWS)/salmon_part_%.lib
	mkdir -p $(@D)
	cp $< $@

# constraints written out resolved for each mode, with the port budgets taken from the routed tree
$(PART_VIEWS_DIR)/salmon_part_%.sdc: $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.spef
	mkdir -p $(@D)
	SIGNOFF_MODE=$* VIEW_KIND=sdc VIEW_DB=$< VIEW_SPEF=$(PART_BUILD)/6_final.spef VIEW_SDC=$(TOP_PART_SDC) VIEW_OUT=$@ \
	  VIEW_LIBS="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_SRAM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib" \
	  $(VIEW_OPENROAD) -log $(@:.sdc=_sdc.log) flow/views.tcl

top-views: $(TOP_VIEWS_DIR)/salmon_top.gds $(TOP_VIEWS_DIR)/salmon_top.v $(VIEW_SPEF_CORNERS:%=$(TOP_VIEWS_DIR)/salmon_top_%.spef) \
  $(TOP_VIEWS_DIR)/salmon_top.lef $(VIEW_CORNERS:%=$(TOP_VIEWS_DIR)/salmon_top_%.lib) \
  $(VIEW_MODES:%=$(TOP_VIEWS_DIR)/salmon_top_%.sdc)

$(TOP_VIEWS_DIR)/salmon_top.gds: $(TOP_FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS_DIR)/salmon_top_%.spef: $(TOP_PARASITICS)/slow_1p08V_125C.spef
	mkdir -p $(@D)
	cp $(TOP_PARASITICS)/$(VIEW_SPEF_$*) $@

$(TOP_VIEWS_DIR)/salmon_top.v: $(TOP_FINAL).odb
	mkdir -p $(@D)
	VIEW_KIND=netlist VIEW_DB=$< VIEW_OUT=$@ $(VIEW_OPENROAD) -log $(@:.v=_v.log) flow/views.tcl

$(TOP_VIEWS_DIR)/salmon_top.lef: $(TOP_FINAL).odb
	mkdir -p $(@D)
	VIEW_KIND=lef VIEW_KEEPOUT=1 VIEW_DB=$< VIEW_OUT=$@ $(VIEW_OPENROAD) -log $(@:.lef=_lef.log) flow/views.tcl

# one corner a session, because with several corners loaded the fast model takes the slow clock-to-output
TOP_VIEW_LIBS = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_$(VIEW_CELL_CORNER_$*).lib \
  $(foreach m,$(TOP_SRAMS),$(VIEW_SRAM_DIR)/lib/$(m)_$(VIEW_SRAM_CORNER_$*).lib) $(TOP_PART_VIEWS)/salmon_part_$*.lib
$(TOP_VIEWS_DIR)/salmon_top_%.lib: $(TOP_FINAL).odb $(TOP_PARASITICS)/slow_1p08V_125C.spef flow/common/timing_model.tcl
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $(TOP_SDC) > $(TOP_BUILD)/views_lib_$*.sdc
	SIGNOFF_MODE=func VIEW_KIND=lib VIEW_NAME=salmon_top VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(TOP_PARASITICS)/$(VIEW_SPEF_$*) \
	  VIEW_SDC=$(TOP_BUILD)/views_lib_$*.sdc VIEW_LIBS="$(TOP_VIEW_LIBS)" VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) -log $(@:.lib=_lib.log) flow/views.tcl

# the shift mode also holds the reset ports inactive, as sign-off reads it
$(TOP_VIEWS_DIR)/salmon_top_%.sdc: $(TOP_FINAL).odb $(TOP_FINAL).spef
	mkdir -p $(@D)
	cat $(TOP_SDC) $(if $(filter shift,$*),constraints/salmon_top_shift.sdc) > $(TOP_BUILD)/views_$*.sdc
	SIGNOFF_MODE=$* VIEW_KIND=sdc VIEW_DB=$< VIEW_SPEF=$(TOP_FINAL).spef VIEW_SDC=$(TOP_BUILD)/views_$*.sdc VIEW_OUT=$@ \
	  VIEW_LIBS="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(TOP_SRAMS),$(VIEW_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(TOP_PART_VIEWS)/salmon_part_slow.lib" \
	  $(VIEW_OPENROAD) -log $(@:.sdc=_sdc.log) flow/views.tcl
