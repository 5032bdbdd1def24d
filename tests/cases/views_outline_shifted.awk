# LEF abstract whose outline is shifted one site against its shapes

{ print }
$1 == "CLASS" && $2 == "BLOCK" { print "  ORIGIN -0.432 0 ;" }
