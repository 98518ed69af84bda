# Bad input for check-views: the top's LEF without the pin div_align, which
# its Liberty still has.
/^  PIN div_align$/ { skip = 1 }
!skip { print }
/^  END div_align$/ { skip = 0 }
