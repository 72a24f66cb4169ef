#!/usr/bin/env python3
"""Write an antenna report with one Ant.b_Metal2 marker, and the log of a finished run."""

import sys

report, log = sys.argv[1], sys.argv[2]
with open(report, "w") as handle:
    handle.write("""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <top-cell>tern_dpd</top-cell>
 <categories>
  <category>
   <name>Ant.b_Metal2</name>
   <description>cumulative Metal2 area to connected gate area without a diode</description>
  </category>
 </categories>
 <cells>
  <cell>
   <name>tern_dpd</name>
  </cell>
 </cells>
 <items>
  <item>
   <category>'Ant.b_Metal2'</category>
   <cell>tern_dpd</cell>
   <values>
    <value>polygon: (0,0;0,1;1,1;1,0)</value>
   </values>
  </item>
 </items>
</report-database>
""")
with open(log, "w") as handle:
    handle.write("Executing rule Ant.i\n")
