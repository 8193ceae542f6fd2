export DESIGN_NAME = mieres_pbd
export MAX_ROUTING_LAYER M7
