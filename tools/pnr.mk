# Layout stages
# Each stage is one flow script run by the layout command, with its log.
pnr_run = $(PNR) -log $(2) $(1)
