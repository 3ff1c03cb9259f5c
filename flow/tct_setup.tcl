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

# Placement padding of the many-input cells
# r16's detailed routing stalled at 9,312 violations after round 6, nearly all of them
# at two patches of the commit path's selection logic in the north band, where OA22x2,
# AND4x1 and OA33x2 cells abut row after row and M2 and M3 cannot reach all their pins.
# Every legalization therefore keeps one free site on each side of the kit's cells with
# four or more inputs that the commit path uses most (about 12,000 cells, 350 um2 more
# room at the cells' height). Set here, before read_db, the padding crashed the
# legalizer of the stitch stage (segmentation fault in dpl::Padding::padLeft, in CI), so
# each stage that legalizes calls this after its read_db.
proc pad_many_input_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(OA22x2|OA33x2|OA222x2|AO22x1|AO22x2|AO33x2|AO222x2|AND4x1|AND4x2|AND5x1|AND5x2|OAI22x1|AOI22x1)_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  if {[llength $masters] != 39} {
    error "expected 39 masters to pad, found [llength $masters]"
  }
  set_placement_padding -masters $masters -left 1 -right 1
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
