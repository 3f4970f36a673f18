ifndef LAYOUT_CMD
include tools/tools.mk
endif

# METAL-ONLY ECO STAGE
# The changed nets of a mapped layout are routed again with every other wire held (eco/route.tcl), and their new
# routing is spliced into the mapped DEF (eco/splice_routes.py). A change made in metal alone gives its mapped DEF,
# its list of changed nets and the highest layer that they may take, for example
#   make metal-eco-route ECO_MAP_DEF=build/NAME/1_map.def ECO_NETS=build/NAME/changed_nets.txt ECO_TOP_LAYER=Metal3
BUILD ?= build
STAMP ?= scripts/stamp
ECO_MAP_DEF ?=
ECO_NETS ?=
ECO_TOP_LAYER ?=
METAL_ECO_DIR ?= $(BUILD)/metal_eco
ECO_SCRATCH_DEF := $(METAL_ECO_DIR)/route/scratch.def
ECO_ROUTED_DEF := $(METAL_ECO_DIR)/2_route.def

.PHONY: metal-eco-inputs metal-eco-route splice-cases
metal-eco-inputs:
	@test -n "$(ECO_MAP_DEF)" && test -n "$(ECO_NETS)" && test -n "$(ECO_TOP_LAYER)" \
	  || { echo "metal-eco: give ECO_MAP_DEF (the mapped DEF), ECO_NETS (the changed nets) and ECO_TOP_LAYER"; exit 1; }
	@test -f $(ECO_MAP_DEF) || { echo "metal-eco: no mapped DEF $(ECO_MAP_DEF)"; exit 1; }
	@test -s $(ECO_NETS) || { echo "metal-eco: no changed nets in $(ECO_NETS)"; exit 1; }

# ROUTE
metal-eco-route: $(ECO_ROUTED_DEF)

$(METAL_ECO_DIR)/route.sum: FORCE | metal-eco-inputs
	@$(STAMP) $@ $(ECO_MAP_DEF) $(ECO_NETS) eco/route.tcl flow/settings.tcl flow/report.tcl "=$(ECO_TOP_LAYER)" \
	  "=$(LAYOUT_VERSION)"

$(ECO_SCRATCH_DEF): $(METAL_ECO_DIR)/route.sum
	@mkdir -p $(dir $@)
	ECO_ROUTE_DEF=$(ECO_MAP_DEF) ECO_ROUTE_NETS=$(ECO_NETS) ECO_ROUTE_OUT=$@ ECO_ROUTE_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_ROUTE_REPORT=$(METAL_ECO_DIR)/route/drc.rpt \
	  $(LAYOUT_CMD) -log $(METAL_ECO_DIR)/route/route.log eco/route.tcl > /dev/null || { tail -n 20 $(METAL_ECO_DIR)/route/route.log; exit 1; }

# SPLICE
$(METAL_ECO_DIR)/splice.sum: $(ECO_SCRATCH_DEF) FORCE
	@$(STAMP) $@ $(ECO_MAP_DEF) $(ECO_SCRATCH_DEF) $(ECO_NETS) eco/splice_routes.py

$(ECO_ROUTED_DEF): $(METAL_ECO_DIR)/splice.sum
	python3 eco/splice_routes.py $(ECO_MAP_DEF) $(ECO_SCRATCH_DEF) $(ECO_NETS) $@

# SPLICE CASES
# A held net moved by one database unit and a changed net left unrouted, each of which the splice must refuse.
splice-cases: $(ECO_SCRATCH_DEF)
	@mkdir -p $(METAL_ECO_DIR)/cases
	python3 eco/splice_cases.py eco/splice_routes.py $(ECO_MAP_DEF) $(ECO_SCRATCH_DEF) $(ECO_NETS) $(METAL_ECO_DIR)/cases
	rm -f $(METAL_ECO_DIR)/cases/*.def
