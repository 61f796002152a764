# Well taps and end caps of jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load

# Taps every 25 um keep every cell within the kit's 30 um of a tap, rows beside the macros and the
# notch included.
set halo [hoc_figure macro_halo]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

hoc_write
