# Flow settings asking for a core twice as wide as tall
source flow/settings.tcl
set aspect_ratio 2.0
