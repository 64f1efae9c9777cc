# XPIC back-end stages

FINAL_DIR := $(RUN_DIR)/eco
VIEWS_DIR := $(RUN_DIR)/views
GDS_DIR := $(RUN_DIR)/gds
PYTHON_EXE ?= $(PYTHON)

# Sign-off parasitics for the ECO, a folder with one SPEF file whose name
# holds slow and one whose name holds fast; empty for the router's extraction
ECO_SPEF_DIR ?=

.PHONY: cts groute route finish eco gds views picture final readme-picture

# Run one back-end stage and show its summary
# $(1) is the stage, $(2) the database it starts from.
define run_backend_stage
	$(call run_stage,$(1),$(2))
	@sed 's/^/$(1): /' $(RUN_DIR)/$(1)/summary.rpt
endef

$(RUN_DIR)/cts/inputs.sha256: $(RUN_DIR)/place_detail/xpic.odb FORCE
	$(call stamp,$< flow/cts.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/cts/xpic.odb: $(RUN_DIR)/cts/inputs.sha256
	$(call run_backend_stage,cts,$(RUN_DIR)/place_detail/xpic.odb)

$(RUN_DIR)/route_global/inputs.sha256: $(RUN_DIR)/cts/xpic.odb FORCE
	$(call stamp,$< flow/route_global.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/route_global/xpic.odb: $(RUN_DIR)/route_global/inputs.sha256
	$(call run_backend_stage,route_global,$(RUN_DIR)/cts/xpic.odb)

$(RUN_DIR)/route_detail/inputs.sha256: $(RUN_DIR)/route_global/xpic.odb FORCE
	$(call stamp,$< flow/route_detail.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/route_detail/xpic.odb: $(RUN_DIR)/route_detail/inputs.sha256
	$(call run_backend_stage,route_detail,$(RUN_DIR)/route_global/xpic.odb)

$(RUN_DIR)/finish/inputs.sha256: $(RUN_DIR)/route_detail/xpic.odb FORCE
	$(call stamp,$< flow/finish.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/finish/xpic.odb: $(RUN_DIR)/finish/inputs.sha256
	$(call run_backend_stage,finish,$(RUN_DIR)/route_detail/xpic.odb)

# The ECO stage also redoes itself when the sign-off parasitics change.
$(RUN_DIR)/eco/inputs.sha256: $(RUN_DIR)/finish/xpic.odb FORCE
	$(call stamp,$< flow/eco.tcl $(FLOW_SCRIPTS) $(SDC) $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef)),$(THREADS) $(ECO_SPEF_DIR))
$(RUN_DIR)/eco/xpic.odb: export FLOW_SPEF_DIR := $(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR)))
$(RUN_DIR)/eco/xpic.odb: $(RUN_DIR)/eco/inputs.sha256
	$(call run_backend_stage,eco,$(RUN_DIR)/finish/xpic.odb)

# Stream the final layout with the cells' and SRAMs' own layouts
$(GDS_DIR)/inputs.sha256: $(FINAL_DIR)/xpic.odb FORCE
	$(call stamp,$(FINAL_DIR)/xpic.def flow/gds.py $(TECH),$(KIT))
$(GDS_DIR)/xpic.gds: $(GDS_DIR)/inputs.sha256
	@echo "gds: from $(FINAL_DIR)/xpic.def"
	@$(TIMER) -o $(GDS_DIR)/runtime.txt $(PYTHON_EXE) flow/gds.py --kit $(KIT) \
		--tech $(TECH) --def $(FINAL_DIR)/xpic.def --top $(TOP) -o $@ \
		> $(GDS_DIR)/gds.log 2>&1 || { tail -5 $(GDS_DIR)/gds.log; echo "gds: failed, see $(GDS_DIR)/gds.log"; exit 1; }
	@tail -3 $(GDS_DIR)/gds.log
	@echo "gds: `cat $(GDS_DIR)/runtime.txt`"

# Write the hand-off views, one session a corner
VIEW_SDC := $(VIEWS_DIR)/xpic_views.sdc
$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/xpic.odb FORCE
	$(call stamp,$< flow/views.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(VIEWS_DIR)/xpic.lef: $(VIEWS_DIR)/inputs.sha256
	@mkdir -p $(VIEWS_DIR)
	@grep -v '^ *set_driving_cell' $(SDC) > $(VIEW_SDC)
	@for corner in all slow fast; do \
		echo "views: $$corner"; \
		FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_VIEW_SDC=$(abspath $(VIEW_SDC)) \
		FLOW_STAGE_DIR=$(abspath $(VIEWS_DIR)) FLOW_INPUT=$(abspath $(FINAL_DIR)/xpic.odb) FLOW_CORNER=$$corner \
		$(TIMER) -o $(VIEWS_DIR)/runtime_$$corner.txt \
		$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
		|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(VIEWS_DIR)/views_$$corner.log | tail -5; echo "views: failed, see $(VIEWS_DIR)/views_$$corner.log"; exit 1; }; \
		echo "views: $$corner `cat $(VIEWS_DIR)/runtime_$$corner.txt`"; \
	done
	@ls $(VIEWS_DIR)

# Draw the final layout, routed and placed
PICTURE_DIR := $(RUN_DIR)/picture
$(PICTURE_DIR)/inputs.sha256: $(FINAL_DIR)/xpic.odb FORCE
	$(call stamp,$(FINAL_DIR)/xpic.def flow/picture.tcl $(TECH_DIR)/xpic_sg13g2_lefs.txt,)
$(PICTURE_DIR)/routed.png: $(PICTURE_DIR)/inputs.sha256
	@LAYOUT_LEFS="$$(cat $(TECH_DIR)/xpic_sg13g2_lefs.txt)" LAYOUT_DEF=$(FINAL_DIR)/xpic.def \
	LAYOUT_DIR=$(PICTURE_DIR) QT_QPA_PLATFORM=offscreen \
	$(TIMER) -o $(PICTURE_DIR)/runtime.txt $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	> $(PICTURE_DIR)/picture.log 2>&1 || { tail -5 $(PICTURE_DIR)/picture.log; echo "picture: failed"; exit 1; }
	@echo "picture: $(PICTURE_DIR)/routed.png and placed.png, `cat $(PICTURE_DIR)/runtime.txt`"

cts: $(RUN_DIR)/cts/xpic.odb
groute: $(RUN_DIR)/route_global/xpic.odb
route: $(RUN_DIR)/route_detail/xpic.odb
finish: $(RUN_DIR)/finish/xpic.odb
eco: $(RUN_DIR)/eco/xpic.odb
gds: $(GDS_DIR)/xpic.gds
views: $(VIEWS_DIR)/xpic.lef
picture: $(PICTURE_DIR)/routed.png

# Draw the small picture of the merged GDS that the README shows
README_PICTURE ?= doc/images/xpic_routed.png
readme-picture: $(GDS_DIR)/xpic.gds
	$(PYTHON_EXE) flow/gds_picture.py $(GDS_DIR)/xpic.gds $(KIT_VIEWS)/sg13g2.lyp $(PICTURE_DIR)/xpic_gds.png
	cp $(PICTURE_DIR)/xpic_gds.png $(README_PICTURE)
final: eco gds views picture
