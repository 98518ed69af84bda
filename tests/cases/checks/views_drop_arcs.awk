# Bad input for check-views: the top's Liberty with the timing groups of
# the pin div_align taken out, so that a signal pin has no arc.
/pin\("div_align"\)/ { inpin = 1 }
inpin && /timing\(\)/ { skip = 1; depth = 0 }
{
  if (!skip) print
  if (skip) {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) skip = 0
  } else if (inpin && /^    \}/) {
    inpin = 0
  }
}
