# Worst slack over the ports that skipped_ports does not name, or "none".
proc port_slack {ports side} {
  set worst ""
  foreach port $ports {
    if {[get_full_name $port] in $::skipped_ports} continue
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}
