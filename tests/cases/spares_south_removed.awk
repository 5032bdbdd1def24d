# Placed DEF without the spare groups south of a line

# Read the file twice: find the spares to drop, then write the copy
FNR == 1 { pass++ }
$1 == "UNITS" && $2 == "DISTANCE" { units = $4 }
$1 == "COMPONENTS" { inside = 1 }
$1 == "END" && $2 == "COMPONENTS" { inside = 0 }

# Drop a spare whose lower edge lies below the line, given in microns
inside && $1 == "-" && $2 ~ /^spare_/ {
  for (i = 3; i <= NF; i++) {
    if ($i == "PLACED" || $i == "FIXED") {
      y = $(i + 3)
    }
  }
  if (y < below * units) {
    if (pass == 1) {
      dropped++
    }
    next
  }
}

pass == 2 && $1 == "COMPONENTS" { print "COMPONENTS " $2 - dropped " ;"; next }
pass == 2 { print }
END { if (dropped == 0) { print "spares_south_removed: no spare below " below " um" > "/dev/stderr"; exit 1 } }
