# Equivalence job setup

# Read the arguments in the order that tools/mk/equiv.mk gives them
# The folder must be a real path, because the checker refuses a path through a
# symbolic link. Synthesis writes the reference into its in/ folder beforehand.
lassign $argv folder netlist stages top threads wall clocks constants removed libraries
if {[llength $argv] != 10} {
    error "equiv: prepare.tcl takes 10 arguments, got [llength $argv]"
}
set template [file join [file dirname [info script]] job.yaml.in]
puts "equiv: preparing $folder for $netlist"

# Copy the netlist without the removed outputs
# After scan stitching these outputs carry the last flop of each chain, which
# the RTL ties low, so they are compared in neither design.
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ");" $text]
if {$header_end < 0} {
    error "equiv: no module header in $netlist"
}
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed {
    set first [string map [list PORT $port] {([(,]\s*)PORT\s*,}]
    set last [string map [list PORT $port] {,\s*PORT\s*(\))}]
    set declaration [string map [list PORT $port] {(\n\s*)output(\s+(\[[^]]*\]\s*)?PORT\s*;)}]
    if {![regsub $first $header {\1} header] && ![regsub $last $header {\1} header]} {
        error "equiv: $port is not in the port list of $netlist"
    }
    if {![regsub $declaration $body {\1wire\2} body]} {
        error "equiv: no output declaration of $port in $netlist"
    }
}
file mkdir [file join $folder in]
set copy [open [file join $folder in net.v] w]
puts -nonewline $copy "$header$body"
close $copy

# Copy the stages of synthesis as hints
file delete -force [file join $folder in stages]
file copy $stages [file join $folder in stages]

# Drop physical cells that have no Liberty view
set ignored ""
set physical [regexp -all -inline {\m(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+} $body]
if {[llength $physical]} {
    set masters [lsort -unique $physical]
    set ignored "ignored_cells: \[[join [lmap master $masters { format {'%s'} $master }] {, }]\]\n"
    puts "equiv: ignoring physical cells [join $masters]"
}

# Write the job file
set values [list \
    @GENERATED@ "Written by tools/equiv/prepare.tcl from tools/equiv/job.yaml.in." \
    @TOP@ $top \
    @LIBRARIES@ [join [lmap library $libraries { format {'%s'} $library }] {, }] \
    @CLOCKS@ [join [lmap clock $clocks { format {'%s'} $clock }] {, }] \
    @CONSTANTS@ [join [lmap pair $constants { string map {= {: }} $pair }] {, }] \
    @IGNORED@ $ignored \
    @THREADS@ $threads \
    @WALL@ $wall]
set source [open $template]
set job [string map $values [read $source]]
close $source
set output [open [file join $folder job.yaml] w]
puts -nonewline $output $job
close $output
puts "equiv: job in [file join $folder job.yaml]"
