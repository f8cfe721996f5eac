#!/usr/bin/env python3
"""Mask comparison of a metal-only change"""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may alter: the signal metals M1 to M7 and the vias between them. V0, which
# joins M1 to the cells, and the supply layers V7, M8, V8 and M9 must stay as they are.
METAL = r"^(M[1-7]|V[1-6])\b"
SHOWN = 20
OUTPUTS = ("mask_diff.tsv", "mask_diff.txt", "instance_diff.tsv")
COLUMNS = ("layer", "name", "class", "start_shapes", "eco_shapes", "start_texts", "eco_texts",
           "xor_area_um2", "xor_shapes", "text_diffs", "xor_bbox_um", "result")

# Read once in the main process; the workers inherit them when the pool forks
LAYOUTS = {}
STORE = None


def say(message):
    print(f"mask_diff: {message}", flush=True)


class CompareError(Exception):
    pass


def read_layer_names(lyp, lyt):
    names = {}

    # Names of the layer properties, such as "19 / 0  M1 drawing"
    if lyp:
        try:
            root = ElementTree.parse(lyp).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"cannot read layer properties {lyp}: {error}")
        for entry in root.iter("properties"):
            source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if not source:
                continue
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # Fill the gaps from the technology's LEF/DEF layer map
    if lyt:
        try:
            root = ElementTree.parse(lyt).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"cannot read technology {lyt}: {error}")
        for mapping in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells ({' '.join(sorted(c.name for c in tops)) or 'none'})")
    return layout


def metal_only_cells(layout, metal_indexes):
    """Cells with shapes whose whole subtree holds only metal and via shapes"""
    layers = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        used = {li for li in layout.layer_indexes() if not cell.shapes(li).is_empty()}
        for child in cell.each_child_cell():
            used |= layers[child]
        layers[index] = used
    return {layout.cell(index).name for index, used in layers.items() if used and used <= metal_indexes}


def placement(instance):
    text = str(instance.dcplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.da} {instance.db} {instance.na}x{instance.nb}"
    return text


def compare_hierarchy(compared_cells):
    """Instances of every cell with base shapes, and texts cell by cell"""
    placements = {}
    named = {}
    texts = {}
    for side, layout in LAYOUTS.items():
        cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}

        # Count each placement of a compared cell, by parent
        placements[side] = collections.Counter()
        named[side] = collections.Counter()
        for cell in layout.each_cell():
            if cell.name not in compared_cells:
                continue
            for parent in cell.each_parent_inst():
                instance = parent.child_inst()
                key = (cell_names[parent.parent_cell_index()], cell.name, placement(instance))
                placements[side][key] += 1
                named[side][key + (str(instance.property(1)),)] += 1

        # Collect the label strings and orientations at each text position of each cell and layer
        texts[side] = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
        for li in layout.layer_indexes():
            info = layout.get_info(li)
            for cell in layout.each_cell():
                for shape in cell.shapes(li).each(db.Shapes.STexts):
                    trans = shape.text_trans
                    label = (shape.text_string, trans.rot, trans.is_mirror())
                    texts[side][(info.layer, info.datatype)][(cell.name, str(trans.disp))][label] += 1

    only_start = placements["start"] - placements["eco"]
    only_eco = placements["eco"] - placements["start"]
    renamed = sum(((named["start"] - named["eco"])).values()) if not only_start and not only_eco else 0

    # Count labels changed in place; moved labels are counted flat by the layer comparison
    relabelled = {}
    for spec in set(texts["start"]) | set(texts["eco"]):
        start, eco = texts["start"][spec], texts["eco"][spec]
        relabelled[spec] = sum(sum((start[position] - eco[position]).values())
                               for position in set(start) & set(eco))
    return {
        "instances": {side: sum(counter.values()) for side, counter in placements.items()},
        "only_start": sorted(only_start.items()),
        "only_eco": sorted(only_eco.items()),
        "renamed": renamed,
        "relabelled": relabelled,
    }


def compare_layer(spec, with_texts):
    """Deep XOR of one layer, with flat counts of both files"""
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
    started = time.time()
    regions = []
    markers = []
    counts = {}
    try:
        for side, layout in LAYOUTS.items():
            top = layout.top_cell().cell_index()
            index = layout.find_layer(*spec)
            region = db.Region(layout.begin_shapes(top, index), STORE)
            counts[f"{side}_shapes"] = region.count()
            regions.append(region)

            # Mark each text by a small box; a region made from texts directly drops them from the XOR
            texts = db.Texts(layout.begin_shapes(top, index), STORE) if with_texts else db.Texts()
            counts[f"{side}_texts"] = texts.count()
            markers.append(texts.polygons(1))

        # Merge the result, or a polygon would count once for each cell that holds a piece of it
        xor = (regions[0] ^ regions[1]).merged()
        moved_texts = (markers[0] ^ markers[1]).merged().count() if with_texts else 0
        dbu = LAYOUTS["start"].dbu
        result = dict(counts, xor_area_um2=xor.area() * dbu * dbu, xor_shapes=xor.count(), moved_texts=moved_texts)
        result["xor_bbox_um"] = "" if xor.is_empty() else str(xor.bbox().to_dtype(dbu))
    except Exception as error:
        return {"spec": spec, "error": f"{type(error).__name__}: {error}".strip(), "seconds": time.time() - started}
    result.update(spec=spec, seconds=time.time() - started)
    return result


def format_table(rows):
    cells = [COLUMNS] + [tuple(str(row[column]) for column in COLUMNS) for row in rows]
    widths = [max(len(line[number]) for line in cells) for number in range(len(COLUMNS))]
    return "\n".join("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip()
                     for line in cells)


def layer_label(row):
    return f"{row['layer']} ({row['name']})" if row["name"] != row["layer"] else row["layer"]


def sample(entries):
    lines = [f"  {parent}: {cell} {where}" + (f" (x{count})" if count > 1 else "")
             for (parent, cell, where), count in entries[:SHOWN]]
    if len(entries) > SHOWN:
        lines.append(f"  and {len(entries) - SHOWN} more")
    return lines


def prepare(names, metal):
    """Layers of both files with their class, and the cells whose placements are compared"""
    specs = set()
    for layout in LAYOUTS.values():
        specs |= {(info.layer, info.datatype) for info in layout.layer_infos()}

    # Give both files every layer, so that a layer of one file is compared with an empty one
    for layout in LAYOUTS.values():
        for spec in specs:
            layout.layer(db.LayerInfo(*spec))
    classes = {spec: "metal" if metal.match(names.get(spec, "")) else "base" for spec in specs}

    # Skip only the cells made of metal and vias alone in each file that has them
    all_cells = set()
    compared_cells = set()
    for layout in LAYOUTS.values():
        indexes = {layout.find_layer(*spec) for spec in specs if classes[spec] == "metal"}
        cells = {cell.name for cell in layout.each_cell()}
        all_cells |= cells
        compared_cells |= cells - metal_only_cells(layout, indexes)
    say(f"{len(specs)} layers, {len(compared_cells)} cells whose placements are compared, "
        f"{len(all_cells - compared_cells)} cells of metal and vias only")

    # Order the layers largest first and note those with texts
    weight = collections.Counter()
    with_texts = set()
    for layout in LAYOUTS.values():
        for spec in specs:
            for cell in layout.each_cell():
                shapes = cell.shapes(layout.find_layer(*spec))
                weight[spec] += shapes.size()
                if spec not in with_texts and next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                    with_texts.add(spec)
    order = sorted(specs, key=lambda spec: (-weight[spec], spec))
    return order, classes, compared_cells, with_texts


def compare_all(order, names, compared_cells, with_texts, jobs, deadline):
    """Hierarchy and layers in forked processes; a layer that raised comes back with its error"""
    results = {}
    say(f"comparing with {jobs} processes")
    executor = concurrent.futures.ProcessPoolExecutor(max_workers=jobs, mp_context=multiprocessing.get_context("fork"))
    try:
        hierarchy_future = executor.submit(compare_hierarchy, compared_cells)
        futures = {executor.submit(compare_layer, spec, spec in with_texts): spec for spec in order}
        for future in concurrent.futures.as_completed(futures, timeout=max(1, deadline - time.time())):
            result = future.result()
            spec = result["spec"]
            results[spec] = result
            label = f"{spec[0]}/{spec[1]} {names.get(spec, '')}".rstrip()
            if "error" in result:
                say(f"{label}: not compared ({result['error']})")
            else:
                say(f"{label}: xor {result['xor_area_um2']:.6f} um2, {result['xor_shapes']} shapes "
                    f"in {result['seconds']:.1f} s ({len(results)}/{len(order)})")
        hierarchy = hierarchy_future.result(timeout=max(1, deadline - time.time()))
    except concurrent.futures.TimeoutError:
        for child in multiprocessing.active_children():
            child.terminate()
        missing = [f"{spec[0]}/{spec[1]}" for spec in order if spec not in results]
        raise CompareError(f"not finished in time, open: {' '.join(missing[:10]) or 'placements'}"
                           + (f" and {len(missing) - 10} more layers" if len(missing) > 10 else ""))
    except concurrent.futures.process.BrokenProcessPool as error:
        raise CompareError(f"a comparison process ended abnormally: {error}")
    finally:
        executor.shutdown(wait=True, cancel_futures=True)
    return results, hierarchy


def layer_rows(specs, names, classes, results, hierarchy):
    rows = []
    for spec in sorted(specs):
        label = f"{spec[0]}/{spec[1]}"
        row = {"layer": label, "name": names.get(spec, label), "class": classes[spec]}
        result = results[spec]
        if "error" in result:
            row.update({column: "-" for column in COLUMNS[3:]})
            row["result"] = "error"
        else:
            row.update({column: result[column] for column in COLUMNS if column in result})
            row["xor_area_um2"] = f"{result['xor_area_um2']:.6f}"
            row["text_diffs"] = result["moved_texts"] + hierarchy["relabelled"].get(spec, 0)
            row["result"] = "differs" if result["xor_shapes"] > 0 or row["text_diffs"] > 0 else "same"
        rows.append(row)
    return rows


def judge(rows, results, hierarchy, allow_identical):
    failures = []
    base_diff = [row for row in rows if row["class"] == "base" and row["result"] == "differs"]
    changed = [row for row in rows if row["result"] == "differs"]
    if base_diff:
        failures.append("base layers differ: " + ", ".join(layer_label(row) for row in base_diff))
    only_start, only_eco = hierarchy["only_start"], hierarchy["only_eco"]
    if only_start or only_eco:
        failures.append(f"instances differ: {sum(count for _, count in only_start)} only in the start file, "
                        f"{sum(count for _, count in only_eco)} only in the ECO file")
    for spec, result in sorted(results.items()):
        if "error" in result:
            failures.append(f"layer {spec[0]}/{spec[1]} not compared: {result['error']}")
    if not failures and not changed and not allow_identical:
        failures.append("the files are identical in every layer and placement")
    if failures:
        return [f"FAIL {failure}" for failure in failures]
    return [f"PASS {len(changed)} layers differ: " + (", ".join(layer_label(row) for row in changed) or "none")]


def write_report(args, rows, hierarchy, compared_cells, verdict):
    with open(os.path.join(args.out, "mask_diff.tsv"), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    with open(os.path.join(args.out, "instance_diff.tsv"), "w") as handle:
        handle.write("side\tparent\tcell\tplacement\tcount\n")
        for side, entries in (("start", hierarchy["only_start"]), ("eco", hierarchy["only_eco"])):
            for (parent, cell, where), count in entries:
                handle.write(f"{side}\t{parent}\t{cell}\t{where}\t{count}\n")

    # Readable report, also shown in the log
    top = LAYOUTS["start"].top_cell().name
    notes = [
        f"Placements compared: {hierarchy['instances']['start']} in the start file and "
        f"{hierarchy['instances']['eco']} in the ECO file, of {len(compared_cells)} cells. "
        "Cells of metal and vias alone are compared by the XOR only.",
        "text_diffs counts moved texts over the flat layout and labels changed in place cell by cell.",
    ]
    if hierarchy["only_start"]:
        notes += ["Only in the start file:"] + sample(hierarchy["only_start"])
    if hierarchy["only_eco"]:
        notes += ["Only in the ECO file:"] + sample(hierarchy["only_eco"])
    if hierarchy["renamed"]:
        notes.append(f"Instance names differ on {hierarchy['renamed']} placements, which is no mask difference.")
    table = format_table(rows)
    with open(os.path.join(args.out, "mask_diff.txt"), "w") as handle:
        handle.write(f"Mask comparison of {top}\n\nstart  {os.path.abspath(args.start)}\n"
                     f"ECO    {os.path.abspath(args.eco)}\n\n{table}\n\n")
        handle.write("\n".join(notes + [""] + [f"mask_diff: {line}" for line in verdict]) + "\n")
    print(table + "\n\n" + "\n".join(notes), flush=True)


def run(args):
    started = time.time()
    for name in OUTPUTS:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    names = read_layer_names(args.lyp, args.lyt)
    metal = re.compile(args.metal)

    # Read both files, after looking for both
    for path in (args.start, args.eco):
        if not os.path.isfile(path):
            raise CompareError(f"cannot read {path}: no such file")
    for side, path in (("start", args.start), ("eco", args.eco)):
        say(f"reading {side} {path}")
        LAYOUTS[side] = read_layout(path)
    start, eco = LAYOUTS["start"], LAYOUTS["eco"]
    if abs(start.dbu - eco.dbu) > 1e-12:
        raise CompareError(f"database units differ: {start.dbu} um and {eco.dbu} um")
    if start.top_cell().name != eco.top_cell().name:
        raise CompareError(f"top cells differ: {start.top_cell().name} and {eco.top_cell().name}")
    say(f"read in {time.time() - started:.0f} s, top cell {start.top_cell().name} with "
        f"{start.top_cell().child_instances()} and {eco.top_cell().child_instances()} instances")

    # Compare, judge and report
    os.makedirs(args.out, exist_ok=True)
    order, classes, compared_cells, with_texts = prepare(names, metal)
    results, hierarchy = compare_all(order, names, compared_cells, with_texts, args.jobs, started + args.timeout)
    rows = layer_rows(order, names, classes, results, hierarchy)
    verdict = judge(rows, results, hierarchy, args.allow_identical)
    write_report(args, rows, hierarchy, compared_cells, verdict)
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    worker = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
    say(f"done in {time.time() - started:.0f} s, peak memory {own:.1f} GB main and {worker:.1f} GB in the largest "
        f"worker, report {os.path.join(args.out, 'mask_diff.txt')}")
    for line in verdict:
        say(line)
    return 1 if verdict[0].startswith("FAIL") else 0


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    klayout_dir = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("eco", help="GDS after the change")
    parser.add_argument("--out", required=True, help="folder for the table and report")
    parser.add_argument("--lyp", default=os.path.join(klayout_dir, "asap7.lyp"), help="layer properties")
    parser.add_argument("--lyt", default=os.path.join(klayout_dir, "asap7.lyt"), help="technology, for its layer map")
    parser.add_argument("--metal", default=METAL, help="pattern of the metal and via layer names")
    parser.add_argument("--allow-identical", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200, help="seconds")
    args = parser.parse_args()
    try:
        return run(args)
    except CompareError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
