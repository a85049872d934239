# Hand-off views of one level from its routed database

set database $::env(VIEW_DATABASE)
set out $::env(VIEW_OUT)

# LEF abstract
if {$::env(VIEW_KIND) eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# Liberty of one corner. A session holds one corner only, since with several
# loaded every view gets the slow corner's clock-to-output.
if {$::env(VIEW_KIND) eq "lib"} {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
  read_db $database

  # The SDC comes without set_driving_cell, whose cell the model would count
  # into every arc.
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(VIEW_SPEF)

  # The model carries the level's own clock insertion delay and no source latency
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) $out
  exit
}

# SDC of one mode, written out as the timer holds it. The port budgets are
# taken at the mean clock arrival of the routed tree, so the written file
# names a reference register for them and sources nothing.
if {$::env(VIEW_KIND) eq "sdc"} {
  set corners $::env(VIEW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
  }

  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $out

  # The driving cell names no library, so that a session of any corner reads it
  set file [open $out]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
  set file [open $out w]
  puts -nonewline $file $text
  close $file
  exit
}

error "views.tcl: VIEW_KIND must be lef, lib or sdc"
