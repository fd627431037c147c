# SETTINGS OF THE WHOLE BLOCK'S VIEWS (flow/top_abstract.tcl)
# Kept apart from the top's layout settings, so that a change here writes only the views again.

# Pin limits for llrc's Liberty views, {glob-pattern value} with the first match winning, in ps and fF. They are the
# slews and loads that the block's own constraints time at its ports: a BUFx4_ASAP7_75t_R driving every input and
# 4 fF on every output. The slow session measures each input's slew under that driver and stops where it exceeds
# the port's limit.
set pin_max_transition {
  {clk 25}
  {* 20}
}
set pin_max_load {
  {* 4}
}
