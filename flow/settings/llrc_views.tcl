# SETTINGS OF THE WHOLE BLOCK'S VIEWS (flow/top_abstract.tcl)
# Kept apart from the top's layout settings, so that a change here writes only the views again.

# Pin limits for llrc's Liberty views, {glob-pattern value} with the first match winning, in ps and fF. They are the
# slews and loads that the block's own constraints time at its ports, a BUFx4_ASAP7_75t_R driving every input and
# 4 fF on every output, rounded up to 5 ps over each group. The slow session measures each input's slew at the port
# under that driver and stops where it exceeds the port's limit. At SS on make signoff at 8d773f8: clk 21.3 ps,
# scan_en 65.7, dec_bit_data 19.9 to 49.6 (a long net to the four slices), dec_llr_ready 23.4, rb_page_* 15.1 to
# 20.0, every other input 14.8 to 17.8.
set pin_max_transition {
  {clk 25}
  {scan_en 70}
  {dec_bit_data 50}
  {dec_llr_ready 25}
  {rb_page_* 25}
  {* 20}
}
set pin_max_load {
  {* 4}
}
