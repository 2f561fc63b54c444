# Drops the parasitics of the first net in a SPEF that a cell output drives and a cell input reads
/^\*D_NET/ {
    in_net = 1
    block = $0 "\n"
    driven = 0
    loads = 0
    next
}

in_net {
    block = block $0 "\n"
    if ($1 == "*I" && $3 == "O") driven = 1
    if ($1 == "*I" && $3 == "I") loads++
    if ($1 == "*END") {
        in_net = 0
        if (!dropped && driven && loads > 0) {
            dropped = 1
            split(block, lines, "\n")
            print "dropped " lines[1] > "/dev/stderr"
        } else {
            printf "%s", block
        }
    }
    next
}

{ print }
