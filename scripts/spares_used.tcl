# Reads the list of spares that a metal-only change has used, a tab-separated
# file with the header instance, master, cluster and role. Returns a dict
# from instance name to {master cluster role}. An empty path means that no
# spare is used.
proc read_spares_used {path} {
  set used [dict create]
  if {$path eq ""} {
    return $used
  }
  if {![file readable $path]} {
    error "cannot read the list of used spares $path"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set header [string trimright [lindex $lines 0] "\r"]
  if {[split $header "\t"] ne {instance master cluster role}} {
    error "$path: header is '$header', expects instance, master, cluster and role separated by tabs"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set line [string trimright $line "\r"]
    if {[string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      error "$path line $number: [llength $fields] fields, expects 4"
    }
    lassign $fields name master cluster role
    if {[dict exists $used $name]} {
      error "$path line $number: $name is listed twice"
    }
    dict set used $name [list $master $cluster $role]
  }
  return $used
}
