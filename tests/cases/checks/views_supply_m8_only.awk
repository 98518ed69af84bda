# Bad input for check-views: the top's LEF with the M9 shapes taken out of
# its supply pins, so that the chip grid could not land on M9.
/^  PIN (VDD|VSS)$/ { insupply = 1 }
/^  END (VDD|VSS)$/ { insupply = 0 }
insupply && /LAYER / { skip = ($2 == "M9") }
insupply && /^    END$/ { skip = 0 }
!skip { print }
