package require json

# Arguments: the level, its hand-off folder, sign-off's report of the level,
# the manifest to write and the compliance report that the folder should
# hold, then pairs FILE=INPUT of a hand-off file and the input of that
# sign-off run that it must equal.
lassign $argv level folder report manifest compliance
set pairs [lrange $argv 5 end]

proc ::sha256 {path} {
  lindex [exec sha256sum $path] 0
}

# SIGN-OFF RUN
set channel [open $report]
set run [json::json2dict [read $channel]]
close $channel
set verdict [dict get $run verdict]
set written [clock format [file mtime $report] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]

# Files copied from the sign-off run's inputs must be those that it checked.
foreach pair $pairs {
  lassign [split $pair =] file input
  if {![dict exists $run inputs $input]} {
    puts stderr "manifest: [file tail $report] lists no input $input"
    exit 1
  }
  if {[::sha256 $folder/$file] ne [dict get $run inputs $input]} {
    puts stderr "manifest: $file is not the $input that sign-off checked"
    exit 1
  }
}

# COMMIT
set commit [exec git rev-parse HEAD]
set state [expr {[exec git status --porcelain] eq "" ? "clean" : "with uncommitted changes"}]

set lines {}
lappend lines "Maseru-CRU hand-off views of $level" ""
lappend lines "commit    $commit ($state)"
lappend lines "sign-off  $verdict, $report, written $written"
lappend lines "          sha256 [::sha256 $report]"
foreach pair $pairs {
  lassign [split $pair =] file input
  lappend lines "          $file is its input $input"
}
if {![file exists $folder/[file tail $compliance]]} {
  lappend lines "compliance none, $compliance was not found"
}
lappend lines ""
set files 0
foreach path [lsort [glob -directory $folder *]] {
  if {[file tail $path] eq [file tail $manifest]} continue
  lappend lines "[::sha256 $path]  [file tail $path]"
  incr files
}
set channel [open $manifest w]
puts $channel [join $lines \n]
close $channel
puts "manifest: $level, $files files, sign-off $verdict"
