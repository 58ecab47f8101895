# ===================================================================
# handoff.mk  Hand-off views of both levels
# ===================================================================


HANDOFF     := $(BUILD)/handoff
TOP_RESULT  := $(BUILD)/rognac_sce/orfs/results/asap7/rognac_sce/base
TOP_VIEW_SDC := $(HANDOFF)/rognac_sce_views.sdc

handoff: core-views top
	mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' constraints/rognac_sce_func.sdc > $(TOP_VIEW_SDC)
	$(foreach corner,slow typical fast,\
	  VIEW_NAME=rognac_sce VIEW_CORNER=$(corner) VIEW_DIR=$(HANDOFF) VIEW_SDC=$(TOP_VIEW_SDC) \
	  VIEW_ODB=$(TOP_RESULT)/6_final.odb VIEW_SPEF=$(TOP_RESULT)/6_final.spef \
	  VIEW_LIBS="$(CORE_VIEW_LIBS_$(corner)) $(CORE_VIEWS)/sce_core_$(corner).lib" \
	  $(call pnr_run,flow/common/block_views.tcl,$(HANDOFF)/views_$(corner).log) &&) true
	cp $(TOP_RESULT)/6_final.gds $(HANDOFF)/rognac_sce.gds
	cp $(TOP_RESULT)/6_final.v $(HANDOFF)/rognac_sce.v
	cp $(TOP_RESULT)/6_final.spef $(HANDOFF)/rognac_sce.spef
	cp constraints/rognac_sce_common.sdc constraints/rognac_sce_func.sdc constraints/rognac_sce_shift.sdc $(HANDOFF)/
	cp $(CORE_VIEWS)/sce_core.lef $(CORE_VIEWS)/sce_core.gds $(CORE_VIEWS)/sce_core_*.lib $(HANDOFF)/
	cp -r $(CELLS_DIR) $(HANDOFF)/cells

