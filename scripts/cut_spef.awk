# ============================================================================
# cut_spef.awk  A SPEF without the wires of one net, a bad input of make
#               flat-timing-bad
# ============================================================================

# awk -v cut=N -f scripts/cut_spef.awk in.spef > out.spef leaves out the
# Nth *D_NET section, from its *D_NET line to its *END line. It exits 1
# when the file has fewer than N sections.

/^\*D_NET / { nets++; if (nets == cut) { skipping = 1; name = $2 } }
!skipping { print }
skipping && /^\*END/ { skipping = 0 }
END {
    if (nets < cut) {
        print "cut_spef.awk: " nets " nets, fewer than " cut > "/dev/stderr"
        exit 1
    }
    print "cut_spef.awk: left out net " name > "/dev/stderr"
}
