# Liberty views of the block: the cells in the flow's two Vt flavours and the
# R flavour that the timing ECO swaps in, and
# the typical-only SRAM views at every corner

proc rayl_read_libs { corners } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set tags {slow SS fast FF typ TT}
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $tags $corner]
    foreach vt {LVT SLVT RVT} {
      foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
          SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
      }
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc rayl_macros { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  return $macros
}
