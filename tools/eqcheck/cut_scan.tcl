# Copy of a netlist without its scan path, for the equivalence proofs
# tclsh cut_scan.tcl NETLIST COPY OUTPUTS SCAN_PINS BOX_PINS

lassign $argv netlist copy outputs scan_pins box_pins

set file [open $netlist]
set text [read $file]
close $file

# scan outputs
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
foreach port $outputs {
  set before $header
  regsub "\[(,\]\\s*$port\\s*(?=\[,)\])" $header {} header
  regsub {\(\s*,} $header {(} header
  if {$header eq $before} {
    error "port $port is not in the header of $netlist"
  }
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
    error "no output declaration of $port in $netlist"
  }
}
set text "$header[string range $text [expr {$header_end + 1}] end]"

# scan data pins of the flops and blocks
# These are tied low. With scan_en held low nothing reads them, and the
# lockup latches that drive them have no partner in the RTL.
set statements [split $text ";"]
set scan_ties 0
set box_ties 0
set result {}
foreach statement $statements {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $statement -> cell]} {
    foreach pattern $scan_pins {
      lassign [split $pattern /] cell_pattern pin
      if {[string match $cell_pattern $cell]} {
        incr scan_ties [regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\(1'b0)" statement]
      }
    }
    foreach pattern $box_pins {
      lassign [split $pattern /] module pin
      if {$cell eq $module} {
        if {[regexp "\\.$pin\\(\\{(\[^\}\]*)\\}\\)" $statement -> bits]} {
          set width [llength [split $bits ,]]
          regsub "\\.$pin\\(\\{\[^\}\]*\\}\\)" $statement ".$pin\(${width}'b0)" statement
        } elseif {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\(1'b0)" statement]} {
          error "instance of $module without pin $pin in $netlist"
        }
        incr box_ties
      }
    }
  }
  lappend result $statement
}

if {$scan_pins ne "" && $scan_ties == 0} {
  error "no scan pin $scan_pins in $netlist"
}
if {$box_pins ne "" && $box_ties == 0} {
  error "no block pin $box_pins in $netlist"
}

set file [open $copy w]
puts -nonewline $file [join $result ";"]
close $file
puts "cut_scan: $outputs removed, $scan_ties scan pins and $box_ties block pins tied low"
