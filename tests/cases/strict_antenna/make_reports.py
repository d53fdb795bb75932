#!/usr/bin/env python3
"""Write the strict antenna check's test reports: over_200.lyrdb must fail, at_200.lyrdb must pass."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = {
    "over_200": [("Ant.b_Metal3", 1196.0, 435.2, 200.5), ("Ant.b_Metal4", 300.0, 300.0, 150.0)],
    "at_200": [("Ant.b_Metal3", 1196.0, 435.2, 200.0), ("Ant.b_Metal4", 300.0, 300.0, 199.9)],
}


def item(rule, x, y, ratio):
    corners = f"{x},{y};{x},{y + 0.8:.1f};{x + 0.2:.1f},{y + 0.8:.1f};{x + 0.2:.1f},{y}"
    return (f"  <item>\n   <tags/>\n   <category>'{rule}'</category>\n   <cell>test</cell>\n"
            f"   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n"
            f"    <value>polygon: ({corners})</value>\n    <value>[#sum_ratio] float: {ratio}</value>\n"
            f"   </values>\n  </item>\n")


for name, items in CASES.items():
    rules = sorted({rule for rule, *_ in items})
    categories = "".join(f"  <category>\n   <name>{rule}</name>\n   <categories>\n   </categories>\n  </category>\n"
                         for rule in rules)
    text = ('<?xml version="1.0" encoding="utf-8"?>\n'
            "<!-- written by tests/cases/strict_antenna/make_reports.py -->\n<report-database>\n"
            + " <description>strict antenna test report</description>\n <top-cell>test</top-cell>\n"
            + f" <categories>\n{categories} </categories>\n <cells>\n  <cell>\n   <name>test</name>\n  </cell>\n </cells>\n"
            + " <items>\n" + "".join(item(*entry) for entry in items) + " </items>\n</report-database>\n")
    with open(os.path.join(HERE, name + ".lyrdb"), "w") as handle:
        handle.write(text)
