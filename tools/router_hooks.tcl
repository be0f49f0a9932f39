# laypnr settings of its own, run by the flow's stages through flow_hook

# Before timing repair
# laypnr's repair weighs period against area and stops early where area is
# dear. The tiles and the spine have rows to spare, so 1% of period is priced
# at 20% of area, which closed 50 ps more of the placed tile.
proc hook_before_repair {} {
  set_opt_config -area_per_period 20
}
