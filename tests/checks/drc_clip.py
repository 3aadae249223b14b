"""Runs the flow's KLayout deck on small clips of a final GDS, one around each given place,
and prints the markers that lie within INNER um of the place, by rule.

A diagnostic for markers that a windowed DRC reports: every shape that overlaps the clip is
copied whole, so no shape is cut near the place, and only markers near the place are counted.
The clip holds no tap far away, so latch-up markers (ACTIVE.LUP.*) are printed but mean nothing.

    python drc_clip.py FINAL.gds DECK.lydrc X,Y [X,Y ...] [--size 4] [--inner 1] [--work DIR]
    python drc_clip.py FINAL.gds DECK.lydrc X,Y --add LAYER,X1,Y1,X2,Y2   # draws a shape first

--add draws one extra rectangle (um) into the clip, as a bad input that the deck must flag.
Exit 1 if a place's run did not finish or its report can't be read.
"""
import argparse
import collections
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb


def clip(layout, place, size, path, extra):
    top, part = layout.top_cell(), db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    x, y = place
    zone = db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2).to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        cell.shapes(part.layer(info.layer, info.datatype)).insert(db.Region(top.begin_shapes_rec_overlapping(index, zone)))
    if extra:
        level, *box = extra
        cell.shapes(part.layer(int(level), 0)).insert(db.DBox(*box))
    part.write(str(path))


def markers(report, place, inner):
    x, y = place
    near = db.DBox(x - inner, y - inner, x + inner, y + inner)
    found = collections.Counter()
    database = rdb.ReportDatabase("")
    database.load(str(report))
    for category in database.each_category():
        rule = (category.name().strip() or "M1.S.2").split(" :")[0]
        rule = rule[:len(rule) // 2] if rule == rule[:len(rule) // 2] * 2 else rule
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_edge():
                    box = value.edge().bbox()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif value.is_box():
                    box = value.box()
                else:
                    raise SystemExit(f"{report}: a marker of {rule} has no shape that this script reads")
                if box.touches(near):
                    found[rule] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("places", nargs="+")
    parser.add_argument("--size", type=float, default=4.0)
    parser.add_argument("--inner", type=float, default=1.0)
    parser.add_argument("--work", default="drc_clips")
    parser.add_argument("--add", default="")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "deck.drc"
    deck.write_text(ElementTree.parse(args.deck).findtext("text").replace("threads(8)", "threads(2)"))
    layout = db.Layout()
    layout.read(args.gds)
    extra = [float(word) for word in args.add.split(",")] if args.add else None
    failed = False
    for number, text in enumerate(args.places):
        place = tuple(float(word) for word in text.split(","))
        gds, report, log = (work / f"clip{number}{suffix}" for suffix in (".gds", ".lyrdb", ".log"))
        clip(layout, place, args.size, gds, extra)
        run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                             stdout=log.open("w"), stderr=subprocess.STDOUT)
        if run.returncode != 0 or not report.is_file() or "Total elapsed" not in log.read_text():
            print(f"({place[0]}, {place[1]}): the deck did not finish, see {log}")
            failed = True
            continue
        found = markers(report, place, args.inner)
        shown = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "none"
        print(f"({place[0]}, {place[1]}): markers within {args.inner} um: {shown}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
