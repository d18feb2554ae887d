# Hand-off views

# Build the views of the final database
# Each corner's timing model and parasitics come from a session of their own, since with both corners loaded the fast
# model takes the slow clock-to-output. The models are written from constraints without set_driving_cell, which would
# count the port driver into every arc.
VIEWS_DIR := build/views
views: $(FINAL_DEF) $(FINAL_GDS)
	@echo "views: GDS, LEF, Liberty, netlist, SPEF and SDC of $(FINAL_DEF) into $(VIEWS_DIR)"
	@mkdir -p $(VIEWS_DIR)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_DIR)/timing_model.sdc
	@for corner in slow fast; do \
	    $(PNR_ENV) VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(FINAL_ODB) VIEWS_SDC=$(VIEWS_DIR)/timing_model.sdc \
	        $(LAYOUT) -threads $(PNR_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || \
	        { tail -n 20 $(VIEWS_DIR)/views_$$corner.log; echo "views: FAIL at the $$corner corner"; exit 1; }; \
	    grep -E '^views:' $(VIEWS_DIR)/views_$$corner.log; \
	done
	@cp $(FINAL_GDS) $(VIEWS_DIR)/voq_slice.gds
	@cp $(FINAL_NETLIST) $(VIEWS_DIR)/voq_slice.v
	@cp constraints/voq_slice_func.sdc constraints/voq_slice_shift.sdc $(VIEWS_DIR)/
	@rm $(VIEWS_DIR)/timing_model.sdc
	@ls $(VIEWS_DIR)
