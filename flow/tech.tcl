#!/usr/bin/env tclsh
# Reduced-stack ASAP7 set-up: tclsh flow/tech.tcl OUTPUT_DIR [KIT_DIR [MACRO...]]

# The stack ends at M7. Everything the kit draws above it (V7, M8, V8, M9, V9 and
# Pad) goes, together with each VIA, VIARULE, RC line and extraction table that
# names one of those layers. Nothing that stays is edited, so the kit's DRC and
# LVS decks still apply.
set top_layer M7
set kept_layers [list LVTN LVTP RVTN RVTP SLVTN SLVTP nwell pwell Gate Active \
                     V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7]
set routing_layers {M2 M3 M4 M5 M6 M7}
set strap_layers {M5 vertical M6 horizontal M7 vertical}

proc fail {message} {
    puts stderr "tech: $message"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc layer_pattern {names} {
    return "\\m([join $names |])\\M"
}

# Blocks of a LEF in order: {LAYER|VIA|VIARULE name lines}, and {TEXT "" lines} between them
proc scan_lef {text label} {
    set blocks {}
    set block ""
    set lines {}
    foreach line [split $text \n] {
        if {$block eq ""} {
            if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
                if {[llength $lines]} { lappend blocks [list TEXT "" $lines] }
                set block [list $kind $name]
                set lines [list $line]
            } else {
                lappend lines $line
            }
            continue
        }
        lappend lines $line
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq [lindex $block 1]} {
            lappend blocks [list {*}$block $lines]
            set block ""
            set lines {}
        }
    }
    if {$block ne ""} { fail "$label: [join $block] has no END" }
    if {[llength $lines]} { lappend blocks [list TEXT "" $lines] }
    return $blocks
}

proc block_layers {lines} {
    set names {}
    foreach line [lrange $lines 1 end] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} { lappend names $name }
    }
    return $names
}

if {[llength $argv] < 1} { fail "usage: tclsh flow/tech.tcl OUTPUT_DIR \[KIT_DIR \[MACRO...\]\]" }
set out [file normalize [lindex $argv 0]]
set macros [lrange $argv 2 end]
if {$macros eq {}} {
    set macros fakeram7_64x256
}
if {[llength $argv] >= 2} {
    set kit [lindex $argv 1]
} elseif {[info exists env(FLOW_HOME)]} {
    set kit $env(FLOW_HOME)/platforms/asap7
} else {
    fail "FLOW_HOME is not set and no kit folder is given"
}
set kit [file normalize $kit]
file mkdir $out
set outputs [list asap7_tech_m7.lef setRC.tcl rcx_patterns.rules make_tracks.tcl \
                 fastroute.tcl klayout.lyt asap7.lyp layers.tcl layers.mk]
foreach name $outputs { file delete -force $out/$name }
set written {}

# Technology LEF
set lef_in $kit/lef/asap7_tech_1x_201209.lef
set blocks [scan_lef [slurp $lef_in] $lef_in]
set stack {}
foreach item $blocks {
    lassign $item kind name
    if {$kind eq "LAYER"} { lappend stack $name }
}
set top_index [lsearch -exact $stack $top_layer]
if {$top_index < 0} { fail "$lef_in has no layer $top_layer" }
set removed_layers [lrange $stack $top_index+1 end]
if {[lrange $stack 0 $top_index] ne $kept_layers} {
    fail "$lef_in: layers up to $top_layer are {[lrange $stack 0 $top_index]}, expected {$kept_layers}"
}
if {$removed_layers ne {V7 M8 V8 M9 V9 Pad}} {
    fail "$lef_in: layers above $top_layer are {$removed_layers}, expected {V7 M8 V8 M9 V9 Pad}"
}

set lef_lines {}
set removed_blocks {}
foreach item $blocks {
    lassign $item kind name lines
    set names [expr {$kind eq "LAYER" ? [list $name] : [block_layers $lines]}]
    set keep 1
    foreach layer $names {
        if {$layer ni $stack} { fail "$kind $name names an unknown layer $layer" }
        if {$layer in $removed_layers} { set keep 0 }
    }
    if {$keep} {
        lappend lef_lines {*}$lines
    } else {
        lappend removed_blocks "$kind $name"
    }
}
set lef_text [join $lef_lines \n]
if {[regexp [layer_pattern $removed_layers] $lef_text word]} {
    fail "the reduced LEF still names $word"
}

# Check the reduced LEF
set layers {}
set vias {}
set directions {}
foreach item [scan_lef $lef_text "reduced LEF"] {
    lassign $item kind name lines
    switch -- $kind {
        LAYER {
            lappend layers $name
            foreach line $lines {
                if {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
                    dict set directions $name [string tolower $direction]
                }
            }
        }
        VIA - VIARULE {
            lappend vias $name
            foreach layer [block_layers $lines] {
                if {$layer ni $layers} { fail "reduced LEF: $kind $name names $layer" }
            }
        }
    }
}
if {$layers ne $kept_layers} { fail "reduced LEF has layers {$layers}" }
if {[llength $layers] != 24} { fail "reduced LEF has [llength $layers] layers, expected 24" }
foreach name {M7 V6 VIA67 M7_M6 M7_M6widePWR1p152} {
    if {$name ni $layers && $name ni $vias} { fail "reduced LEF lost $name" }
}
foreach name {VIA78 VIA89 VIA9Pad M8_M7 M9_M8 Pad_M9} {
    if {$name in $vias} { fail "reduced LEF kept $name" }
}
foreach {layer direction} $strap_layers {
    if {[dict get $directions $layer] ne $direction} {
        fail "$layer runs [dict get $directions $layer], the grid expects $direction"
    }
}
if {[llength $removed_blocks] != 12} {
    fail "removed {$removed_blocks}, expected six layers, three VIAs and three VIARULEs"
}
dict set written asap7_tech_m7.lef $lef_text

# Layer RC
set rc_lines {}
set rc_layers {}
set rc_vias {}
foreach line [split [slurp $kit/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name]} {
        if {$name in $removed_layers} continue
        lappend rc_[set kind]s $name
    } elseif {[regexp [layer_pattern $removed_layers] $line]} {
        fail "setRC.tcl line names a removed layer: $line"
    }
    lappend rc_lines $line
}
if {$rc_layers ne {M1 M2 M3 M4 M5 M6 M7}} { fail "setRC.tcl gives layers {$rc_layers}" }
if {$rc_vias ne {V1 V2 V3 V4 V5 V6}} { fail "setRC.tcl gives vias {$rc_vias}" }
if {[llength [lsearch -all -regexp $rc_lines {^\s*set_wire_rc\s+-(signal|clock)}]] != 2} {
    fail "setRC.tcl has no signal and clock set_wire_rc"
}
dict set written setRC.tcl [join $rc_lines \n]

# Extraction rules
set rules_in $kit/rcx_patterns.rules
set rules_text [slurp $rules_in]
if {![regexp -line {^LayerCount\s+(\d+)\s*$} $rules_text -> layer_count] || $layer_count != 10} {
    fail "$rules_in: expected LayerCount 10"
}
set metal_top [string range $top_layer 1 end]
set rule_lines {}
set drop 0
set tables [dict create]
foreach line [split $rules_text \n] {
    if {[regexp {^Metal\s+(\d+)\s+([A-Z]+)(.*)$} $line -> metal kind rest]} {
        set levels [list $metal {*}[regexp -all -inline {\d+} $rest]]
        set drop [expr {[tcl::mathfunc::max {*}$levels] > $metal_top}]
        if {!$drop} { dict incr tables "$metal $kind" }
    } elseif {[regexp {^END DensityModel} $line]} {
        set drop 0
    }
    if {$drop} continue
    if {[regexp {^LayerCount\s} $line]} { set line "LayerCount $metal_top" }
    lappend rule_lines $line
}
foreach metal {1 2 3 4 5 6 7} {
    foreach kind {RESOVER OVER UNDER DIAGUNDER} {
        if {![dict exists $tables "$metal $kind"]} { fail "$rules_in: no Metal $metal $kind tables" }
    }
}
foreach key [dict keys $tables] {
    if {[lindex $key 0] > $metal_top} { fail "extraction rules kept Metal $key" }
}
if {[lindex $rule_lines end] ne "" && ![string match "END DensityModel*" [lindex $rule_lines end]]} {
    fail "$rules_in does not end with its density model"
}
dict set written rcx_patterns.rules [join $rule_lines \n]

# Routing tracks
set track_lines {}
set track_layers {}
foreach line [split [slurp $kit/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer]} {
        if {$layer in $removed_layers} continue
        if {$layer ni $track_layers} { lappend track_layers $layer }
    }
    lappend track_lines $line
}
if {[lsort $track_layers] ne {M1 M2 M3 M4 M5 M6 M7}} { fail "make_tracks.tcl covers {$track_layers}" }
dict set written make_tracks.tcl [join $track_lines \n]

# Global routing
set fastroute [slurp $kit/fastroute.tcl]
if {[regexp [layer_pattern $removed_layers] $fastroute]} { fail "fastroute.tcl names a removed layer" }
dict set written fastroute.tcl $fastroute

# KLayout technology
set lyt [slurp $kit/KLayout/asap7.lyt]
set lef_files [list $out/asap7_tech_m7.lef]
foreach vt {R L SL} { lappend lef_files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { lappend lef_files $kit/lef/$macro.lef }
foreach path $lef_files {
    if {$path ne "$out/asap7_tech_m7.lef" && ![file readable $path]} { fail "cannot read $path" }
}
if {[regexp -all {<lef-files>} $lyt] != 1} { fail "asap7.lyt: expected one lef-files entry" }
if {[regexp -all {<base-path>} $lyt] != 1} { fail "asap7.lyt: expected one base-path entry" }
set entries [join [lmap path $lef_files { string cat <lef-files> $path </lef-files> }] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $lyt $entries lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out/</base-path>" lyt
dict set written klayout.lyt $lyt
dict set written asap7.lyp [slurp $kit/KLayout/asap7.lyp]

# Layer lists for the flow
set config [slurp $kit/config.mk]
foreach variable {MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    if {![regexp -line "^export\\s+$variable\\s+\\??=\\s*(\\S+)" $config -> value]} {
        fail "$kit/config.mk has no $variable"
    }
    if {$value ni $routing_layers} { fail "$variable is $value, outside {$routing_layers}" }
    set kit_value($variable) $value
}
set header "generated by flow/tech.tcl from $kit"
set rails_note "M1 carries only pins and the cells' own rails. The grid's rails are on M2."
set strap_names [dict keys $strap_layers]
set strap_directions [dict values $strap_layers]

set tcl_text "# $header\n# $rails_note\n"
append tcl_text "set tech(lef) $out/asap7_tech_m7.lef\n"
append tcl_text "set tech(kit_lef) $lef_in\n"
append tcl_text "set tech(set_rc) $out/setRC.tcl\n"
append tcl_text "set tech(rcx_rules) $out/rcx_patterns.rules\n"
append tcl_text "set tech(make_tracks) $out/make_tracks.tcl\n"
append tcl_text "set tech(fastroute) $out/fastroute.tcl\n"
append tcl_text "set tech(klayout) $out/klayout.lyt\n"
append tcl_text "set tech(top_layer) $top_layer\n"
append tcl_text "set tech(routing_layers) {$routing_layers}\n"
append tcl_text "set tech(min_routing_layer) [lindex $routing_layers 0]\n"
append tcl_text "set tech(max_routing_layer) [lindex $routing_layers end]\n"
append tcl_text "set tech(min_clock_routing_layer) $kit_value(MIN_CLK_ROUTING_LAYER)\n"
append tcl_text "set tech(pin_layer_horizontal) $kit_value(IO_PLACER_H)\n"
append tcl_text "set tech(pin_layer_vertical) $kit_value(IO_PLACER_V)\n"
append tcl_text "set tech(rail_layer) M2\n"
append tcl_text "set tech(strap_layers) {$strap_names}\n"
append tcl_text "set tech(strap_directions) {$strap_directions}\n"
append tcl_text "set tech(removed_layers) {$removed_layers}\n"
dict set written layers.tcl $tcl_text

set mk_text "# $header\n# $rails_note\n"
append mk_text "TECH_LEF = $out/asap7_tech_m7.lef\n"
append mk_text "SET_RC_TCL = $out/setRC.tcl\n"
append mk_text "RCX_RULES = $out/rcx_patterns.rules\n"
append mk_text "MAKE_TRACKS = $out/make_tracks.tcl\n"
append mk_text "FASTROUTE_TCL = $out/fastroute.tcl\n"
append mk_text "KLAYOUT_TECH_FILE = $out/klayout.lyt\n"
append mk_text "TOP_LAYER = $top_layer\n"
append mk_text "ROUTING_LAYERS = $routing_layers\n"
append mk_text "MIN_ROUTING_LAYER = [lindex $routing_layers 0]\n"
append mk_text "MAX_ROUTING_LAYER = [lindex $routing_layers end]\n"
append mk_text "MIN_CLK_ROUTING_LAYER = $kit_value(MIN_CLK_ROUTING_LAYER)\n"
append mk_text "IO_PLACER_H = $kit_value(IO_PLACER_H)\n"
append mk_text "IO_PLACER_V = $kit_value(IO_PLACER_V)\n"
append mk_text "GRID_RAIL_LAYER = M2\n"
append mk_text "GRID_STRAP_LAYERS = $strap_names\n"
append mk_text "GRID_STRAP_DIRECTIONS = $strap_directions\n"
append mk_text "REMOVED_LAYERS = $removed_layers\n"
dict set written layers.mk $mk_text

# Write once every check has passed
dict for {name text} $written {
    set channel [open $out/$name w]
    puts -nonewline $channel $text
    close $channel
}
puts "tech: $out holds [llength $layers] layers up to $top_layer, routing on [join $routing_layers ,]"
puts "tech: removed [join $removed_blocks {, }]"
