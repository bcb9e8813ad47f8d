# Overflow of a global route, read from the router's congestion summary

# The summary's last column is the overflow in tracks. A route whose output
# holds no summary is an error, so that it never counts as clean unread.
proc route_overflow {output context} {
    set total {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
    if {![regexp -line $total $output -> overflow]} {
        error "$context: no congestion summary"
    }
    return $overflow
}
