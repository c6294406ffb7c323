"""Antenna ratios on a merged GDS, with a diode or driver counted only from
the metal that joins it.

    antenna_gds.py deck OUT_DECK
    antenna_gds.py selftest OUT_DECK WORK_DIR
    antenna_gds.py run OUT_DECK GDS TOPCELL WORK_DIR THREADS
    antenna_gds.py strip GDS TOPCELL OUT_GDS

deck writes the strict copy of the kit's antenna deck to OUT_DECK, in the
build folder. The kit's deck marks a net as protected once any diffusion is
on it, whatever the layer that joins it, and then holds it to the ratio with
a diode (20000). The copy holds every gate to the ratio without one (200),
and takes a layer's metal as zero once a diffusion larger than 0.16 um2 is
joined to the gate through that layer and those below it. Each edit must
take exactly once, or the step fails.

selftest runs the copy on three small layouts of its own (written with the
klayout module into WORK_DIR): a gate with 48 um2 of Metal1 (ratio 369) and
no diode, which must fail Ant.b_Metal1 (and, the ratio being cumulative,
Ant.b on every layer above); the same with a diode joined through Metal1,
which must pass; and the same with a diode joined only through Metal2,
which must fail as the first, as the diode counts from Metal2 only.

strip writes a copy of GDS without the antenna diode cells placed in its
top cell, to show what the diodes carry.

run checks GDS and lists every marker by rule, with its place and the SRAM
macro it lies in, if any. A missing report, a rule missing from it or a
marker fails the check.
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# (text in the kit's deck, its replacement): each must occur exactly once
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]

# The cumulative metal rules that the report must hold, run or not
METAL_RULES = ["Ant.b_" + name for name in
               ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]


def fail(message):
    print("check_antenna_gds: FAIL: " + message)
    sys.exit(1)


def write_deck(out_deck):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail("no antenna deck at " + source)
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail("the kit's antenna deck holds %r %d times, not once" % (old, count))
        text = text.replace(old, new)
    # The copy lives outside the kit, and reads the kit's rule values there
    lines = []
    replaced = 0
    for line in text.split("\n"):
        if line.strip().startswith("script_dir = "):
            line = "  script_dir = '%s'" % DECK_DIR
            replaced += 1
        lines.append(line)
    if replaced != 1:
        fail("the kit's antenna deck sets script_dir %d times, not once" % replaced)
    os.makedirs(os.path.dirname(os.path.abspath(out_deck)), exist_ok=True)
    with open(out_deck, "w") as handle:
        handle.write("\n".join(lines))


def run_deck(deck, gds, topcell, report, log, threads):
    deck, gds, report, log = (os.path.abspath(path) for path in (deck, gds, report, log))
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + gds, "-rd", "topcell=" + topcell,
               "-rd", "report=" + report, "-rd", "log=" + log, "-rd", "threads=%d" % threads]
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        fail("klayout exited with %d on %s" % (result.returncode, gds))
    if not os.path.isfile(report):
        fail("klayout wrote no report for " + gds)


def read_report(report):
    """Rules in the report, and the markers as (rule, text of the values)."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail("report %s does not parse: %s" % (report, error))
    rules = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules.add(name.strip("'"))
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((rule, values))
    missing = [rule for rule in METAL_RULES if rule not in rules]
    if missing:
        fail("report %s lacks the rules %s" % (report, ", ".join(missing)))
    return markers


def selftest(deck, work):
    import klayout.db as db

    os.makedirs(work, exist_ok=True)

    def layout(name, diode):
        ly = db.Layout()
        ly.dbu = 0.001
        top = ly.create_cell("antenna_test")

        def box(layer, x0, y0, x1, y1):
            top.shapes(ly.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

        # Gate 0.13 um x 1 um, poly contacted outside the active area
        box(1, 0.0, 0.0, 2.0, 1.0)
        box(5, 0.9, -0.5, 1.03, 1.5)
        box(5, 0.7, 1.5, 1.23, 2.0)
        box(6, 0.88, 1.66, 1.04, 1.82)
        # Metal1 from the contact, 300 um x 0.16 um
        box(8, 0.8, 1.58, 1.12, 1.9)
        box(8, 1.0, 1.58, 301.0, 1.74)
        if diode:
            # A 1 um2 diffusion with its contact at the far end
            box(1, 310.0, 0.0, 311.0, 1.0)
            box(6, 310.42, 0.42, 310.58, 0.58)
        if diode == "metal1":
            box(8, 300.5, 0.3, 311.2, 1.74)
        elif diode == "metal2":
            # Its own Metal1, joined to the wire through Via1 and Metal2
            box(8, 310.2, 0.2, 310.8, 0.8)
            box(8, 300.5, 1.2, 301.0, 1.74)
            box(19, 300.6, 1.4, 300.79, 1.59)
            box(19, 310.4, 0.4, 310.59, 0.59)
            box(10, 300.5, 0.3, 311.0, 1.74)
        path = os.path.join(work, name + ".gds")
        ly.write(path)
        return path

    cases = [("no_diode", None, True), ("diode_metal1", "metal1", False),
             ("diode_metal2", "metal2", True)]
    failed = 0
    for name, diode, must_fail in cases:
        gds = layout(name, diode)
        report = os.path.join(work, name + ".lyrdb")
        run_deck(deck, gds, "antenna_test", report, os.path.join(work, name + ".log"), 1)
        markers = read_report(report)
        rules = sorted(set(rule for rule, values in markers))
        flagged = "Ant.b_Metal1" in rules
        # A ratio over the limit at Metal1 stays over it on every layer above
        others = [rule for rule in rules if not rule.startswith("Ant.b_")]
        good = (flagged == must_fail) and not others and (must_fail or not rules)
        print("check_antenna_gds: self-test %s: %s (markers: %s; expected %s)"
              % (name, "pass" if good else "FAIL", ", ".join(rules) or "none",
                 "Ant.b_Metal1 and up" if must_fail else "none"))
        failed += 0 if good else 1
    if failed:
        fail("%d of %d self-test layouts gave the wrong verdict" % (failed, len(cases)))


def macro_boxes(gds, topcell):
    import klayout.db as db

    ly = db.Layout()
    ly.read(gds)
    top = ly.cell(topcell)
    if top is None:
        fail("no cell %s in %s" % (topcell, gds))
    boxes = []
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("RM_IHPSG13"):
            boxes.append((name, inst.dbbox()))
    return boxes


def check(deck, gds, topcell, work, threads):
    import klayout.db as db

    if not os.path.isfile(gds):
        fail("no GDS at " + gds)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "antenna.lyrdb")
    run_deck(deck, gds, topcell, report, os.path.join(work, "antenna.log"), threads)
    markers = read_report(report)
    boxes = macro_boxes(gds, topcell)
    counts = {}
    gates = {}
    for rule, values in markers:
        counts[rule] = counts.get(rule, 0) + 1
        shape = [v for v in values if v.startswith(("polygon:", "box:"))]
        ratios = {}
        for value in values:
            if value.startswith("[#"):
                key, number = value[2:].split("]", 1)
                ratios[key] = float(number.split(":", 1)[1])
        key = shape[0] if shape else "marker %d" % len(gates)
        gates.setdefault(key, []).append((rule, ratios))
    order = {rule: index for index, rule in enumerate(METAL_RULES)}
    for key, found in sorted(gates.items()):
        found.sort(key=lambda entry: order.get(entry[0], -1))
        rule, ratios = found[0]
        where = "with no place in the report"
        if key.startswith(("polygon:", "box:")):
            kind, text = key.split(":", 1)
            polygon = db.DPolygon.from_s(text.strip()) if kind == "polygon" \
                else db.DPolygon(db.DBox.from_s(text.strip()))
            centre = polygon.bbox().center()
            inside = [name for name, box in boxes if box.contains(centre)]
            where = "gate at (%.2f, %.2f)%s" % (centre.x, centre.y,
                                                " in " + inside[0] if inside else "")
        layers = ", ".join("%s %.1f" % (name[:-6], ratios[name]) for name in sorted(ratios)
                           if name.endswith("_ratio") and ratios[name] > 0)
        print("check_antenna_gds: %s first over at %s (rules %s); per layer: %s"
              % (where, rule, " ".join(entry[0] for entry in found), layers or "none"))
    for rule in sorted(counts, key=lambda name: order.get(name, -1)):
        print("check_antenna_gds: %s: %d markers" % (rule, counts[rule]))
    if markers:
        fail("%d antenna markers on %s" % (len(markers), gds))
    print("check_antenna_gds: pass: no antenna marker on %s (%d macros)" % (gds, len(boxes)))


def strip(gds, topcell, out_gds):
    import klayout.db as db

    ly = db.Layout()
    ly.read(gds)
    top = ly.cell(topcell)
    if top is None:
        fail("no cell %s in %s" % (topcell, gds))
    diodes = [inst for inst in top.each_inst() if inst.cell.name == "sg13g2_antennanp"]
    for inst in diodes:
        inst.delete()
    ly.write(out_gds)
    print("check_antenna_gds: %d diodes taken out of %s, written to %s" % (len(diodes), gds, out_gds))


def main(argv):
    if len(argv) >= 2 and argv[0] == "deck":
        write_deck(argv[1])
    elif len(argv) >= 3 and argv[0] == "selftest":
        write_deck(argv[1])
        selftest(argv[1], argv[2])
    elif len(argv) >= 4 and argv[0] == "strip":
        strip(argv[1], argv[2], argv[3])
    elif len(argv) >= 6 and argv[0] == "run":
        write_deck(argv[1])
        check(argv[1], argv[2], argv[3], argv[4], int(argv[5]))
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main(sys.argv[1:])
