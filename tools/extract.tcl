# laypnr's own extractor was seen to disagree with OpenROAD's, which sign-off
# uses: on release 1.2's layout it put a median 17% more capacitance on short
# nets, 11% less to 50% more on the clock trunks, and the worst setup slack
# read 0.31 ns kinder (runs/extraction.rst). The routed database is therefore
# written as DEF and extracted by OpenROAD, one process per corner side by
# side. Each corner is a name and the rules of its wire RC, and each SPEF is
# written to PREFIX_CORNER.spef.
proc extract_routed {prefix corners} {
  set def_file ${prefix}_extract.def
  write_def $def_file
  set jobs {}
  foreach {corner rules} $corners {
    file delete ${prefix}_$corner.spef
    lappend jobs "EXTRACT_DEF=$def_file EXTRACT_RULES=$::PDK_DIR/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre\
      EXTRACT_SPEF=${prefix}_$corner.spef openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl\
      > ${prefix}_$corner.extract.log 2>&1 &"
  }
  set failed [catch {exec bash -c "[join $jobs \n]\nstatus=0\nfor job in \$(jobs -p); do wait \$job || status=1; done\nexit \$status"} message]
  foreach {corner rules} $corners {
    set handle [open ${prefix}_$corner.extract.log]
    set log [read $handle]
    close $handle
    foreach line [split $log \n] {
      if {[regexp {RCX-0045|^\[ERROR|^Error} $line]} { puts "$corner: $line" }
    }
    set spef ${prefix}_$corner.spef
    if {$failed || [regexp -line {^\[ERROR|^Error} $log] || ![file exists $spef] || [lindex [exec tail -n 2 $spef] end] ne "*END"} {
      # the end of the log and the free space, since a run elsewhere keeps no build folder
      puts "$corner: [expr {$failed ? "exit: $message" : "exit 0"}]"
      foreach line [lrange [split [string trimright $log] \n] end-9 end] { puts "$corner log: $line" }
      catch {puts "free space: [lindex [split [exec df -h [file dirname $prefix]] \n] end]"}
      error "extraction of the $corner corner failed, log in ${prefix}_$corner.extract.log"
    }
  }
  file delete $def_file
}
