#!/usr/bin/env bash
# ECO route attempts
# Starts flow/eco_route.tcl again, up to five times, while it stops on a pin
# without an access point (status 3).
for attempt in 1 2 3 4 5; do
    $OPENROAD flow/eco_route.tcl
    status=$?
    if [ "$status" -eq 0 ]; then
        exit 0
    fi
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
    echo "eco_route: attempt $attempt stopped on a pin without an access point"
done
echo "eco_route: five attempts stopped on pins without access points"
exit 1
