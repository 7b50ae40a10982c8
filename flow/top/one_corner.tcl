# One corner's libraries, for sessions that judge timing as sign-off does

set platform $::env(PLATFORM_DIR)
suppress_message STA 1212

# read one corner alone
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC's at_mean_arrival picks once, from the timing loaded when it
# is read. A session must therefore load one corner and read the SPEF ahead
# of the constraints, as sign-off does. On top_fix_9 the fix stage (both
# corners, SPEF after the SDC) read +6.2 ps at SS, a slow session with the
# SPEF after the SDC -32.2 ps, and one with the SPEF first -35.2 ps (TNS
# -229.6 ps) from ch_valid into u_loader/cfg_skip_fraction[9], as sign-off.
set corner $::env(TOP_CORNER)
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $cell_dates {
    read_liberty -corner $corner \
      [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x28} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
set tile_view $::env(TOP_TILE_VIEWS)/csi_tile_$corner.lib
set tile_early [file rootname $tile_view]_early.lib
foreach view [list $tile_view $tile_early] {
  if { ![file exists $view] } {
    error "no tile view $view"
  }
}
read_liberty -corner $corner $tile_view
read_liberty -corner $corner -min $tile_early

# set wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
