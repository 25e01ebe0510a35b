# ASAP7 VIEWS
# Run-time copies of the kit's slow-corner Liberty files, unzipped, in the build folder.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB ?= $(BUILD)/lib
CELL_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 \
    SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
CELL_LIBS := $(foreach flavour,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS),\
    $(LIB)/asap7sc7p5t_$(subst %,$(flavour),$(group)).lib))
MACRO_LIBS := $(LIB)/fakeram_256x64.lib $(LIB)/fakeregfile_64x64.lib $(LIB)/fakeram7_256x256.lib

# OTHER CORNERS
# Fast and typical copies of the same cells, for the stages from the clock tree on and for
# the unit's timing views. The SRAMs have one typical view, which every corner reads.
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))

# BARRED CELLS
# The thinnest cells crowd the pin tracks. DFFHQx4 has no scan twin for the swap, and the
# kit's other flops and latches have no place in this design.
DONT_USE_CELLS := *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
    DFFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*

# SPARE CELLS
# The content of one spare group (flow/spares.tcl): small gates in the regular threshold
# voltage that most of the logic uses, at drives that the DONT_USE list leaves open, plain
# flops without scan, and one tie-high and one tie-low cell. 15 cells a group.
export SPARE_GATES := INVx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
    AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 \
    BUFx2_ASAP7_75t_R:1
export SPARE_FLOPS := DFFHQNx1_ASAP7_75t_R:2
export SPARE_TIES := TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SPARE_SETTINGS := SPARE_GATES SPARE_FLOPS SPARE_TIES SPARE_GROUPS SPARE_REGIONS
