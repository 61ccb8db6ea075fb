# Slice taps

# Cut the rows round each macro stack and tap every row piece. Taps 25 um
# apart keep each cell within the kit's 30 um of a tap.
source $::env(SLICE_PLAN)
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan_halo \
  -halo_width_y $plan_halo
