# exported settings of a flow configuration, the files that it includes read first
proc flow_settings {config} {
  set settings {}
  set channel [open $config r]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$} $line -> name]} {
      set settings [dict merge $settings [flow_settings [file join [file dirname $config] $name]]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}
