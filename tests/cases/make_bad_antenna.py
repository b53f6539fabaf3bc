#!/usr/bin/env python3
# ===========================================================================
# make_bad_antenna.py: antenna reports that antenna_report.py must fail
# ===========================================================================
"""Usage: make_bad_antenna.py FOLDER

Writes over.lyrdb, with one gate at a cumulative ratio of 239 on Metal3, and
unread.lyrdb, whose marker carries a value that is not a number.
"""
import pathlib
import sys

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>Ant.b_Metal3</name></category>
 </categories>
 <items>
  <item>
   <category>'Ant.b_Metal3'</category>
   <values>
    <value>polygon: (422.96,635.985;422.96,636.97;423.09,636.97;423.09,635.985)</value>
    <value>[#m2_ratio] float: 84.84</value>
    <value>[#m3_ratio] float: 153.25</value>
    <value>[#sum_m1_m3] float: {sum}</value>
   </values>
  </item>
 </items>
</report-database>
"""


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "over.lyrdb").write_text(REPORT.format(sum="239.0"))
    (folder / "unread.lyrdb").write_text(REPORT.format(sum="n/a"))


if __name__ == "__main__":
    main()
