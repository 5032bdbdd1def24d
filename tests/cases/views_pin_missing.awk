# LEF abstract without one input pin

$1 == "PIN" && $2 == "cmd_fl_valid" { dropping = 1 }
!dropping { print }
$1 == "END" && $2 == "cmd_fl_valid" { dropping = 0 }
