# Layout stages
# Each stage is one flow script run by the layout command, with its log.
pnr_run = $(PNR) -log $(2) $(1)

# Hold repair
# By default the router's hold repair also pads ends that already meet the
# margin: it put 842 buffers into the crowded strips for 11 failing ends. It
# is held to the ends that miss the margin.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# Layer range of single nets
# The router's own command for a net's layer range is sourced by the flow
# from this hook, which defines keep_net_layers.
export NET_LAYERS_HOOK = tools/net_layers.tcl
