# the kit's cells at one corner, with the macros' typical views
set platform $::env(PLATFORM_DIR)
set corner $::env(BFR_CORNER)
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
