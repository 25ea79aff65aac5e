# Moves the first west-edge VPWR pin of the abstract 10 um north, off its strap
/^  PIN VPWR/ { in_pin = 1 }
/^  END VPWR/ { in_pin = 0 }
in_pin && !moved && $1 == "RECT" && $2 == 0 {
    $3 += 10
    $5 += 10
    moved = 1
    print "        " $0
    next
}
{ print }
