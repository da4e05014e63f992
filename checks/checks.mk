# Checks of the routed layout, included by the Makefile after flow/layout.mk

# Signal routing layers
# Stepping B may change the layout from V1 up only. A signal wire on M1 would
# tie a net that the respin cuts to M1, so signal nets may touch M1 only where
# a via lands on one of their own pins, and no net may rise above M7.
ROUTE_DEF   ?= $(FINAL_DEF)
route_check  = python3 checks/route_layers.py $(1) --top-layer M7 --lef $(KIT_LEFS)

route-check: $(ROUTE_DEF) checks/route_layers.py
	$(call route_check,$(ROUTE_DEF))

.PHONY: route-check
