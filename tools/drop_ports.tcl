lassign $argv netlist top output_file
set ports [lrange $argv 3 end]
if {$output_file eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh drop_ports.tcl NETLIST TOP OUTPUT PORT..."
    exit 2
}

set channel [open $netlist r]
set text [read $channel]
close $channel

if {![regexp -indices "\\mmodule\\s+[string map {\\ \\\\} $top]\\s*\\(" $text header]} {
    puts stderr "drop_ports: no module $top in $netlist"
    exit 1
}
set list_start [lindex $header 1]
set list_end [string first ")" $text $list_start]
set body_end [string first "endmodule" $text $list_end]
if {$list_end < 0 || $body_end < 0} {
    puts stderr "drop_ports: the module $top in $netlist is cut short"
    exit 1
}

# PORT LIST
set kept {}
set dropped {}
foreach name [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ,] {
    set name [string trim $name]
    if {$name in $ports} {
        lappend dropped $name
    } else {
        lappend kept $name
    }
}
foreach port $ports {
    if {$port ni $dropped} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
}

# DECLARATIONS
# A dropped port stays as a wire of its own width, so the cells that drove it keep their connections.
set body [string range $text [expr {$list_end + 1}] [expr {$body_end - 1}]]
foreach port $ports {
    set pattern "(^|\\n)(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
    if {[regsub $pattern $body "\\1\\2wire\\3 $port;" body] != 1} {
        puts stderr "drop_ports: no single output declaration of $port in $top"
        exit 1
    }
}

set channel [open $output_file w]
puts -nonewline $channel [string range $text 0 $list_start]
puts -nonewline $channel "[join $kept {, }])"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
