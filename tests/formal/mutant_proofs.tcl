# ----------------------------------------------------------------------
# mutant_proofs.tcl
# Miter proofs of mutants against the original RTL
# ----------------------------------------------------------------------
#
# tclsh tests/formal/mutant_proofs.tcl WORK GROUP, from the project root.
# GROUP is survivors (every line must be PASS) or bad (every line must be
# FAIL). Further arguments pick mutants of the group. The exit status is 0
# only when every mutant run gets its expected verdict.

set root    [pwd]
set formal  [file join $root tests formal]
set work    [file normalize [lindex $argv 0]]
set group   [lindex $argv 1]

source [file join $formal mutants.tcl]

if { ![dict exists $groups $group] } {
  puts stderr "unknown group '$group', expected one of [dict keys $groups]"
  exit 2
}

set sources [concat [lsort [glob $root/rtl/*.sv]] [lsort [glob $root/rtl/models/*.sv]]]

# ----------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------

# Each edited file is copied with its module renamed to NAME_mutant. The
# edited line must still read as listed, so that a change of the RTL stops
# the run instead of mutating the wrong statement.
proc write_mutant { edits dir } {
  global root
  set changed {}
  foreach edit $edits {
    lassign $edit path line old new
    dict lappend changed $path [list $line $old $new]
  }
  set files {}
  dict for {path changes} $changed {
    set handle [open [file join $root $path]]
    set lines  [split [read $handle] "\n"]
    close $handle
    foreach change $changes {
      lassign $change line old new
      set index [expr {$line - 1}]
      set text  [lindex $lines $index]
      if { [string first $old $text] < 0 } {
        error "$path:$line reads '[string trim $text]', expected '$old'"
      }
      lset lines $index [string map [list $old $new] $text]
    }
    set text [join $lines "\n"]
    if { ![regsub {(?n)^module\s+(\w+)} $text {module \1_mutant} text] } {
      error "$path has no module header"
    }
    set copy [file join $dir "[file rootname [file tail $path]]_mutant.sv"]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend files $copy
  }
  return $files
}

# ----------------------------------------------------------------------
# State and ports of the original module
# ----------------------------------------------------------------------

proc read_names { path top } {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set name [string range $line [string length "$top/"] end]
    regsub {^\$driver\$} $name {} name
    if { $name eq "" || [string index $name 0] eq "\$" } {
      continue
    }
    lappend names $name
  }
  close $handle
  return [lsort -unique $names]
}

proc introspect { top dir } {
  global sources
  set script [join [list \
    "read_slang $sources --top $top" \
    "hierarchy -top $top" \
    "proc" \
    "flatten" \
    "select -write $dir/registers.txt t:\$*ff* t:\$dlatch* %x:+\[Q\] w:* %i" \
    "select -write $dir/memories.txt m:*" \
    "select -write $dir/latches.txt t:\$dlatch* %x:+\[Q\] w:* %i" \
    "select -write $dir/gate_clocks.txt w:*.GCLK" \
    "tee -q -o $dir/ports.txt portlist $top"] "; "]
  exec yosys -q -l $dir/introspect.log -p $script >/dev/null
  set ports {}
  set handle [open $dir/ports.txt]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(input|output|inout) \[(\d+):0\] (\S+)$} $line -> direction msb name] } {
      lappend ports [list $direction [expr {$msb + 1}] $name]
    }
  }
  close $handle
  return [list $ports [read_names $dir/registers.txt $top] [read_names $dir/memories.txt $top]]
}

# Every latch of the RTL is the enable latch of a kit clock gate, with the
# gate's pins beside it. Any other latch stops the run.
proc gate_latches { top dir } {
  set latches [read_names $dir/latches.txt $top]
  set clocks  [read_names $dir/gate_clocks.txt $top]
  foreach latch $latches {
    if { [lsearch -exact $clocks "[gate_of $latch].GCLK"] < 0 } {
      error "latch $latch is not the enable latch of a clock gate"
    }
  }
  return $latches
}

proc gate_of { latch } {
  return [join [lrange [split $latch .] 0 end-1] .]
}

# ----------------------------------------------------------------------
# Cut blocks
# ----------------------------------------------------------------------

# A cut block is taken out of both copies. Its outputs become free inputs,
# assumed equal in both copies, and its inputs are asserted equal. The
# assumption is sound only for a deterministic block whose outputs come
# from its own flops and whose inputs lie outside the fan-out of the
# mutated line, since such a block gives equal outputs in both copies for
# as long as its inputs have been equal.
proc block_ports { module dir } {
  global sources
  exec yosys -q -l $dir/ports_$module.log -p "read_slang $sources --top $module; tee -q -o $dir/ports_$module.txt portlist $module" >/dev/null
  set ports {}
  set handle [open $dir/ports_$module.txt]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(input|output) \[\d+:0\] (\S+)$} $line -> direction name] } {
      lappend ports [list $direction $name]
    }
  }
  close $handle
  if { [llength $ports] == 0 } {
    error "no ports read for $module"
  }
  return $ports
}

proc cut_blocks { entry dir } {
  set blocks {}
  if { [dict exists $entry cut] } {
    dict for {module instances} [dict get $entry cut] {
      set ports [block_ports $module $dir]
      foreach path $instances {
        lappend blocks [list $path $ports]
      }
    }
  }
  return $blocks
}

proc uncut { names blocks } {
  set kept {}
  foreach name $names {
    set inside 0
    foreach block $blocks {
      if { [string first "[lindex $block 0]." $name] == 0 } {
        set inside 1
      }
    }
    if { !$inside } {
      lappend kept $name
    }
  }
  return $kept
}

# ----------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------

proc label { prefix name } {
  regsub -all {[^A-Za-z0-9_]+} $name {_} name
  return "${prefix}_[string trim $name _]"
}

proc write_miter { top ports state memories free reset blocks latches dir } {
  set text "// Generated from the ports and state of $top\n\n"
  set inputs {}
  set outputs {}
  foreach port $ports {
    lassign $port direction width name
    if { $direction eq "input" } {
      lappend inputs "  input logic \[[expr {$width - 1}]:0\] $name"
    } else {
      lappend outputs $name
    }
  }
  append text "module mutant_miter (\n[join $inputs ",\n"]\n);\n\n"
  append text "  logic initial_step;\n\n"
  append text "  formal_initial_step u_initial_step (\n    .step (initial_step)\n  );\n\n"

  set connections {}
  foreach port $ports {
    lassign $port direction width name
    if { $direction eq "input" } {
      lappend connections "    .$name ($name)"
    }
  }
  append text "  $top gold (\n[join $connections ",\n"]\n  );\n\n"
  append text "  ${top}_mutant mutant (\n[join $connections ",\n"]\n  );\n\n"

  append text "  // Same state in the first step\n  always_comb begin\n    if (initial_step) begin\n"
  foreach name $state {
    append text "      assume (gold.$name == mutant.$name);\n"
  }
  append text "    end\n  end\n\n"

  # With multiclock on, sby replaces the latch and AND gate of each clock
  # gate by a flop on the rising CLK edge, which starts free. GCLK is tied
  # to the latch while CLK is high in the first step, so that two copies
  # with the same latch state also have the same gated clock. Written as
  # CLK and the latch, the assumption would itself be matched and replaced.
  if { [llength $latches] > 0 } {
    append text "  // Gated clocks from their latches in the first step\n  always_comb begin\n    if (initial_step) begin\n"
    foreach copy {gold mutant} {
      foreach latch $latches {
        set gate [gate_of $latch]
        append text "      assume (!$copy.$gate.CLK || $copy.$gate.GCLK == $copy.$latch);\n"
      }
    }
    append text "    end\n  end\n\n"
  }

  if { $reset ne "" } {
    append text "  // Both start in reset\n  always_comb begin\n    if (initial_step)\n      assume (!$reset);\n  end\n\n"
  }

  append text "  // State that the mutation leaves alone\n  always_comb begin\n"
  foreach name $state {
    if { [lsearch -exact $free $name] < 0 } {
      append text "    [label s $name]: assert (gold.$name == mutant.$name);\n"
    }
  }
  append text "  end\n\n"

  # Word by word, since a whole-array compare leaves a wide mux per read
  foreach name $memories {
    set block [label g $name]
    append text "  for (genvar i = 0; i < \$size(gold.$name); i++) begin : $block\n"
    append text "    always_comb begin\n"
    append text "      if (initial_step)\n        assume (gold.$name\[i\] == mutant.$name\[i\]);\n"
    if { [lsearch -exact $free $name] < 0 } {
      append text "      [label s $name]: assert (gold.$name\[i\] == mutant.$name\[i\]);\n"
    }
    append text "    end\n  end\n\n"
  }

  if { [llength $blocks] > 0 } {
    append text "  // Cut blocks\n  always_comb begin\n"
    foreach block $blocks {
      lassign $block path pins
      foreach port $pins {
        lassign $port direction name
        if { $direction eq "input" } {
          append text "    [label c $path.$name]: assert (gold.$path.$name == mutant.$path.$name);\n"
        } else {
          append text "    assume (gold.$path.$name == mutant.$path.$name);\n"
        }
      }
    }
    append text "  end\n\n"
  }

  append text "  // Outputs\n  always_comb begin\n"
  foreach name $outputs {
    if { [lsearch -exact $free $name] < 0 } {
      append text "    [label o $name]: assert (gold.$name == mutant.$name);\n"
    }
  }
  append text "  end\n\n"
  append text "  `include \"property.svh\"\n\nendmodule\n"

  set handle [open $dir/mutant_miter.sv w]
  puts -nonewline $handle $text
  close $handle
}

proc write_sby { entry copies blocks dir } {
  global sources formal
  set files [concat [list $formal/initial_step.v $dir/mutant_miter.sv $dir/property.svh] $sources $copies]
  set names {}
  foreach path [lrange $files 3 end] {
    lappend names [file tail $path]
  }
  set text "\[tasks\]\nbmc\nprove\n\n"
  append text "\[options\]\nbmc: mode bmc\nbmc: depth [dict get $entry bmc_depth]\n"
  append text "prove: mode prove\nprove: depth [dict get $entry depth]\n"
  set single [expr {[dict get $entry clocks] eq "single"}]
  append text "multiclock [expr {$single ? "off" : "on"}]\ntimeout [dict get $entry timeout]\n\n"
  append text "\[engines\]\nsmtbmc z3\n\n"
  append text "\[script\]\nread_verilog -formal initial_step.v\n"
  append text "read_slang --allow-hierarchical-const --top mutant_miter mutant_miter.sv [join $names " "]\n"
  append text "prep -top mutant_miter\n"
  foreach block $blocks {
    lassign $block path pins
    foreach port $pins {
      lassign $port direction name
      if { $direction eq "output" } {
        set pattern [string map {\[ ? \] ?} $path.$name]
        append text "cutpoint w:gold.$pattern w:mutant.$pattern\n"
      }
    }
  }
  append text "memory_map\nopt -keepdc\n"
  # One clock: the gated flops take the gate as an enable, one step a cycle
  if { $single } {
    append text "formalff -declockgate\n"
  }
  # The design's own assertions are not part of the miter
  append text "chformal -remove t:\$check a:src=*mutant_miter.sv* a:src=*property.svh* %u %d\n"
  # The search for a counterexample looks at the outputs alone
  append text "bmc: chformal -remove t:\$check mutant_miter/o_* mutant_miter/*.o_* %u %d r:FLAVOR=assert %i\n\n"
  append text "\[files\]\n[join $files "\n"]\n"
  set handle [open $dir/proof.sby w]
  puts -nonewline $handle $text
  close $handle
}

# ----------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------

proc run_task { dir task timeout } {
  catch {exec timeout [expr {$timeout + 120}] sby -f $dir/proof.sby $task >& $dir/$task.log}
  set status "ERROR"
  if { [file exists $dir/proof_$task/status] } {
    set handle [open $dir/proof_$task/status]
    set status [lindex [read $handle] 0]
    close $handle
  }
  set handle [open $dir/$task.log]
  set log [read $handle]
  close $handle
  set failed {}
  foreach line [split $log "\n"] {
    if { [regexp {failed assertion mutant_miter\.(\S+) at \S+(?: step (\d+))?} $line -> name step] } {
      lappend failed "$name (step [expr {$step eq "" ? 0 : $step}])"
    }
  }
  return [list $status $failed]
}

# FAIL needs a BMC or base-case trace that breaks an output assertion, PASS
# a closed induction over outputs and lemmas, whose base case covers its own
# depth. Anything else is UNDECIDED. A partial or cut miter allows more than
# the module does, so its traces leave the claim UNDECIDED.
proc run_proof { number entry } {
  global work formal
  set dir [file join $work "m$number"]
  file delete -force $dir
  file mkdir $dir
  set top    [dict get $entry top]
  set copies [write_mutant [dict get $entry edits] $dir]
  lassign [introspect $top $dir] ports state memories
  set blocks   [cut_blocks $entry $dir]
  set state    [uncut $state $blocks]
  set memories [uncut $memories $blocks]
  set latches  {}
  if { [dict get $entry clocks] ne "single" } {
    set latches [uncut [gate_latches $top $dir] $blocks]
  }
  set reset [expr {[dict exists $entry reset] ? [dict get $entry reset] : ""}]
  write_miter $top $ports $state $memories [dict get $entry free] $reset $blocks $latches $dir
  file copy [file join $formal [dict get $entry property]] $dir/property.svh
  write_sby $entry $copies $blocks $dir

  set timeout [dict get $entry timeout]
  set start   [clock seconds]
  lassign [run_task $dir bmc $timeout] bmc_status bmc_failed
  set bmc_seconds [expr {[clock seconds] - $start}]
  set wider  [expr {[dict exists $entry partial] || [llength $blocks] > 0}]
  set broken [lsearch -all -inline -regexp $bmc_failed {^(\S+\.)?o_}]
  if { $bmc_status eq "FAIL" && [llength $broken] > 0 } {
    if { [dict exists $entry partial] } {
      return [list "UNDECIDED" $bmc_seconds "BMC breaks [join $broken {, }] of the module alone"]
    } elseif { $wider } {
      return [list "UNDECIDED" $bmc_seconds "BMC breaks [join $broken {, }] of the cut miter"]
    }
    return [list "FAIL" $bmc_seconds "BMC breaks [join $broken {, }]"]
  }
  if { $bmc_status eq "PASS" } {
    set bmc "BMC clean to [dict get $entry bmc_depth] steps"
  } else {
    set bmc "BMC to [dict get $entry bmc_depth] steps: $bmc_status"
  }

  lassign [run_task $dir prove $timeout] status failed
  set seconds [expr {[clock seconds] - $start}]
  set depth   [dict get $entry depth]
  if { $status eq "PASS" } {
    return [list "PASS" $seconds "$bmc, k-induction closed at $depth steps"]
  }
  set handle [open $dir/prove.log]
  set log [read $handle]
  close $handle
  set base   [regexp {returned FAIL for basecase} $log]
  set broken [lsearch -all -inline -regexp $failed {^(\S+\.)?o_}]
  if { $base && [llength $broken] > 0 && !$wider } {
    return [list "FAIL" $seconds "$bmc, base case breaks [join $broken {, }]"]
  } elseif { $base } {
    set detail "lemma broken in the base case: [join $failed {, }]"
  } elseif { [regexp {returned FAIL for induction} $log] } {
    set detail "induction open at $depth steps: [join $failed {, }]"
  } elseif { $status eq "TIMEOUT" } {
    set detail "no result within $timeout s"
  } else {
    set detail "status $status"
  }
  return [list "UNDECIDED" $seconds "$bmc, $detail"]
}

set expected [expr {$group eq "bad" ? "FAIL" : "PASS"}]
set misses   0
file mkdir $work

set picked [lrange $argv 2 end]
if { [llength $picked] == 0 } {
  set picked [dict get $groups $group]
}

foreach number $picked {
  set entry [dict get $mutants $number]
  if { [catch {run_proof $number $entry} result] } {
    set result [list "UNDECIDED" 0 "flow error: $result"]
  }
  lassign $result verdict seconds detail
  puts [format "mutant %-4s %-9s %6d s  %s" $number $verdict $seconds $detail]
  flush stdout
  if { $verdict ne $expected } {
    incr misses
  }
}

exit [expr {$misses == 0 ? 0 : 1}]
