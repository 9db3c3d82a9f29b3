# Release 1.2: the spare map and moved pins applied to the 1.1 final database

source [file join [file dirname [info script]] layout_setup.tcl]
read_corners
read_db [file join $::env(ECO_BASE_DIR) final.odb]
set_dont_use $layout(dont_use)
source $tech(set_rc)
set block [ord::get_db_block]

proc base_net {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Pins of every touched net before the edits
set edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    lappend edits [split $line " "]
  }
}
close $handle
set before [dict create]
foreach edit $edits {
  set nets [lrange $edit 3 end]
  if {[lindex $edit 0] eq "connect"} {
    set inst [$block findInst [lindex $edit 1]]
    if {$inst eq "NULL"} {
      error "eco_apply: no instance [lindex $edit 1]"
    }
    lappend nets [base_net [$inst findITerm [lindex $edit 2]]]
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && ![dict exists $before $name]} {
      dict set before $name [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    }
  }
}

# Edits
# A spare input leaves its group's tie net, a spare output is open in 1.1,
# and a moved pin must still sit on its 1.1 net. Spares and tie nets stay
# dont_touch, so that no later step resizes or buffers them.
proc join_net {inst_name pin_name net_name expected} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco_apply: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {[lsearch -exact $expected $old_name] < 0} {
    error "eco_apply: $inst_name/$pin_name is on '$old_name', expected one of '$expected'"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco_apply: no net $net_name in the base layout"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_touch
  }
}

set spares 0
foreach edit $edits {
  lassign $edit kind inst_name pin_name
  if {$kind eq "connect"} {
    regexp {^(.*)_[a-z0-9]+_[0-9]+$} $inst_name -> group
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set expected [list ""]
    } else {
      set expected [list ${group}_lo ${group}_hi]
    }
    join_net $inst_name $pin_name [lindex $edit 3] $expected
    incr spares
  } elseif {$kind eq "move"} {
    join_net $inst_name $pin_name [lindex $edit 4] [list [lindex $edit 3]]
  } else {
    error "eco_apply: unknown edit $kind"
  }
}

# Touched nets
# A net that only gains pins keeps its 1.1 wiring and gets a branch; one
# that loses a pin is routed again; a new net is routed.
set out [open [file join $layout_dir touched.txt] w]
set names [lsort -unique [concat [dict keys $before] [lmap edit $edits {lindex $edit end}]]]
foreach name $names {
  set net [$block findNet $name]
  set now [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  if {![dict exists $before $name]} {
    set kind new
  } else {
    set lost 0
    foreach pin [dict get $before $name] {
      if {[lsearch -exact $now $pin] < 0} {
        set lost 1
      }
    }
    set kind [expr {$lost ? "rerouted" : "joined"}]
  }
  set gained {}
  foreach pin $now {
    if {![dict exists $before $name] || [lsearch -exact [dict get $before $name] $pin] < 0} {
      lappend gained [join $pin /]
    }
  }
  puts $out "$kind $name $gained"
}
close $out
puts "eco_apply: [llength $edits] edits, $spares spare pins joined, [llength $names] nets touched"

write_def [file join $layout_dir eco_patched.def]
save_stage eco_patched
