BEGIN {
    count = split(boxes, names, " ")
    for (i = 1; i <= count; i++) {
        box[names[i]] = 1
    }
}

# a box instance without its supply pins, each of which must join the net of its own name
function flush(    i, kept, text, pin, net) {
    kept = 0
    for (i = 1; i <= lines; i++) {
        text = held[i]
        if (text ~ /^[ \t]*\.(VDD|VSS)\(/) {
            pin = text
            sub(/^[ \t]*\./, "", pin)
            sub(/\(.*/, "", pin)
            net = text
            sub(/^[^(]*\(/, "", net)
            sub(/\).*/, "", net)
            if (net != pin) {
                print "box supply pin " pin " of " instance " is on net " net > "/dev/stderr"
                faults++
            }
            removed++
            continue
        }
        kept_lines[++kept] = text
    }
    sub(/,[ \t]*$/, ");", kept_lines[kept])
    for (i = 1; i <= kept; i++) {
        print kept_lines[i]
    }
}

!inside && ($1 in box) {
    inside = 1
    lines = 0
    instance = $2
    instances++
}

inside {
    held[++lines] = $0
    if ($0 ~ /\);[ \t]*$/) {
        flush()
        inside = 0
    }
    next
}

{
    print
}

END {
    print removed " supply pins taken off " instances " box instances" > "/dev/stderr"
    if (faults || inside || removed != 2 * instances) {
        exit 1
    }
}
