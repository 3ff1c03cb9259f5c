# Libraries, layers and procedures common to the OpenROAD stages
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Timing views of all three flavours, at the slow corner unless a stage asks for others.
# The macros have one view, read at every corner.
if {![info exists corners]} {
  set corners SS
}
set libs $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
      read_liberty {*}$corner_args $libs/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64} {
    read_liberty {*}$corner_args $libs/$macro.lib
  }
}
