# Slow and fast corner libraries

set platform $::env(PLATFORM_DIR)
suppress_message STA 1212

# read every library at both corners
# The memories have a typical view only, which serves both corners under the
# constraints' 10% derate. The tile brings its own view of each corner, and
# an early twin of it for hold.
define_corners slow fast
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner {slow fast} process {SS FF} {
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
  if { ![file exists $tile_view] } {
    error "no tile view $tile_view"
  }
  read_liberty -corner $corner $tile_view
  # Read the early twin for hold, since the view's clock-to-output arcs are late.
  set tile_early [file rootname $tile_view]_early.lib
  if { ![file exists $tile_early] } {
    error "no early tile view $tile_early"
  }
  read_liberty -corner $corner -min $tile_early
}

# set wire parasitics
# M8 and M9 get the extraction rules' resistance, because the platform gives
# them none and the grid analysis stops on that (PSM-0021).
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
