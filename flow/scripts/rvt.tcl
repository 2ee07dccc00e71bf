# RVT Liberty for each corner
# RVT serves only the final stage's hold swaps, so the stages that repair never read it and cannot choose it.
proc read_rvt_liberty {platform corners} {
  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_${date}.lib.gz
    }
  }
}
