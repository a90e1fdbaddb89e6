# The ASAP7 clock gates' falling clock arc carries when : "(ENA) + (!ENA * SE)". With
# the gate held open by case analysis (scan_en high in shift mode) the condition turns
# the arc off, so no rising edge passes the gate and the registers behind it lose their
# clock. With mend set, the SEQ files are read from a copy under work without the
# condition, which is how sign-off times the gates. Function mode holds scan_en low,
# which leaves the condition true, so there both readings time alike.
proc read_timer_liberty {platform_dir corner mend work} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  lappend files $platform_dir/lib/NLDM/fakeram_256x64.lib
  set mended 0
  foreach file $files {
    if {$mend && [string match *_SEQ_* [file tail $file]]} {
      set stream [open $file]
      fconfigure $stream -translation binary
      set text [read $stream]
      close $stream
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count} {
        file mkdir $work
        set copy $work/[file tail $file]
        set stream [open $copy.[pid] w]
        fconfigure $stream -translation binary
        puts -nonewline $stream $text
        close $stream
        file rename -force $copy.[pid] $copy
        lset files [lsearch -exact $files $file] $copy
        set file $copy
        incr mended $count
      }
    }
    read_liberty $file
  }
  if {$mend && !$mended} {
    error "timer liberty: no clock gate arc to mend in the $corner SEQ files"
  }
  return $files
}
