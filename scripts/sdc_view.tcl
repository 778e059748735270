# One constraint file that stands alone: every project file that the input sources
# is written in its place, so the view reads the same from any working folder.
# Absolute paths, such as the sign-off helper's, are kept as they are.
# usage: tclsh scripts/sdc_view.tcl INPUT.sdc VIEW.sdc

proc inline {path depth} {
    if {$depth > 4} {
        error "sources nest deeper than 4 files at $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> name] && [file pathtype $name] eq "relative"} {
            if {![file exists $name]} {
                error "$path sources $name, which is missing"
            }
            lappend lines "# from $name"
            lappend lines {*}[inline $name [expr {$depth + 1}]]
            lappend lines "# end of $name"
        } else {
            lappend lines $line
        }
    }
    return $lines
}

lassign $argv input view
set lines [inline $input 0]
set out [open $view w]
puts $out "# constraints of [file tail $view], written from $input by scripts/sdc_view.tcl"
puts $out [join $lines \n]
close $out
