# Slow timing view named as the fast one

/^library *\(/ { sub(/_slow\)/, "_fast)") }
{ print }
