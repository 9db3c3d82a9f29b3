# Loading of the final database for the hand-off views

source [file join [file dirname [info script]] layout_setup.tcl]
set_thread_count $::env(VIEW_THREADS)
set views_dir $::env(VIEWS_DIR)

# layers.tcl names the folder that flow/tech.tcl wrote it in. A build folder
# that was copied or moved keeps its own files, so take them from beside it.
foreach {key name} {lef asap7_tech_m7.lef set_rc setRC.tcl rcx_rules rcx_patterns.rules} {
  set tech($key) [file join $::env(LAYOUT_TECH) $name]
}

# One corner a session for the timing views: with several loaded, the fast
# view gets the slow corner's clock-to-output and hides hold at the top.
proc load_final {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(VIEW_LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(FINAL_DB)
  source $::tech(set_rc)

  # The timer settings under which the views read as the sign-off times the
  # block, where the timer differs from it
  if {[info exists ::env(VIEW_TOOL_HOOK)] && $::env(VIEW_TOOL_HOOK) ne ""} {
    source $::env(VIEW_TOOL_HOOK)
  }
}

proc view_file {folder name} {
  set path [file join $::views_dir $folder $name]
  file mkdir [file dirname $path]
  return $path
}
