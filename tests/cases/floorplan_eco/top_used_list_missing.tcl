# level: top
# expect: scan or data pins off their tie net
# The change's database is read without its list of used spares.
set used [dict create]
