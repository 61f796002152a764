# Routing of the release 1.2 ECO's nets with every other net's wiring held
#
# The detailed router rips up and moves neighbouring wires, and a FIXED wire type or dont_touch does
# not stop it. So in each routing round every held net's wire is taken off its net and its shapes
# stand in as special wiring, which the router treats as fixed. After routing the stand-ins are
# removed and each original wire goes back on its net unchanged, which the round checks shape by shape.
#
# The router does not check corner spacing between its new wires and special wiring, so the layout
# is checked with the router's rule checker once every wire is back. A patch net in a violation is
# routed again in a new round, with every other wire held, and there the held neighbour's stand-in is
# drawn a little wider near the spot, so that the router's plain spacing to it (0.018 um) also keeps
# the corner spacing (0.02 um). Each round and each check is a session of its own, since a second detailed_route in one
# session keeps the first one's view of the design.
#
# Run with python3 as the stage; it starts openroad for the rounds and checks.
import hashlib
import os
import re
import subprocess
import sys

script = os.path.abspath(__file__)
threads = int(os.environ.get("HOC_THREADS", "8"))
dbu = 1000
# keep-outs reach this far past a violation's box, um
rounds = 5
# stand-ins near a violation are this much wider on each side, in database units, within this
# distance of it, um
bloat = 4
bloat_window = 0.1
seeds = (1,)
round_threads = max(1, threads // len(seeds))


def wire_shapes(wire):
    import odb

    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                if shape.getTechVia() is not None:
                    shapes.append(("via", shape.getTechVia().getName(), x, y))
                else:
                    shapes.append(("block_via", shape.getVia().getName(), x, y))
            else:
                box = shape.getBox()
                shapes.append(("wire", shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def digest(shapes):
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest()


# One routing round inside openroad: route the listed nets, hold all others
def run_round():
    import odb
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)

    def tcl(command):
        design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
        if design.evalTclString("set ::eco_status") != "0":
            sys.exit(f"eco route: {command.split()[0]} failed: {design.evalTclString('set ::eco_message')}")

    tcl(f"read_db {os.environ['HOC_ROUND_INPUT']}")
    # The patch's wires stay on M5 and below: the 1.1 wires of the boundary net, which are destroyed,
    # reach M5 already, so M6 and above keep their masks.
    tcl("set_routing_layers -signal M2-M5 -clock M4-M5")
    tcl(f"set_thread_count {threads}")
    block = openroad.get_db_block()
    db_tech = tech.getDB().getTech()
    with open(os.environ["HOC_ROUND_NETS"]) as handle:
        names = {line.strip() for line in handle if line.strip()}
    # held nets' shapes to draw wider: net, layer and window in database units
    widened = {}
    with open(os.environ["HOC_ROUND_WIDENED"]) as handle:
        for line in handle:
            if line.strip():
                net, layer, *window = line.split()
                widened.setdefault(net, []).append((layer, [int(round(float(value) * dbu)) for value in window]))

    def grown(net, layer, x1, y1, x2, y2):
        for widened_layer, (wx1, wy1, wx2, wy2) in widened.get(net, []):
            if layer == widened_layer and x1 <= wx2 and x2 >= wx1 and y1 <= wy2 and y2 >= wy1:
                return x1 - bloat, y1 - bloat, x2 + bloat, y2 + bloat
        return x1, y1, x2, y2

    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco route: no net {name}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()

    # Held nets: wires off, stand-ins on. Their guides are dropped too, since the router reads every
    # guide in the database; guides are not part of the layout.
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in names or net.getWire() is None:
            continue
        wire = net.getWire()
        shapes = wire_shapes(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        name = net.getName()
        for shape in shapes:
            if shape[0] in ("via", "block_via"):
                via = db_tech.findVia(shape[1]) if shape[0] == "via" else block.findVia(shape[1])
                odb.dbSBox_create(swire, via, shape[2], shape[3], "NONE")
                if name in widened:
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        area = (shape[2] + box.xMin(), shape[3] + box.yMin(), shape[2] + box.xMax(), shape[3] + box.yMax())
                        wider = grown(name, layer.getName(), *area)
                        if wider != area:
                            odb.dbSBox_create(swire, layer, *wider, "NONE")
            else:
                odb.dbSBox_create(swire, db_tech.findLayer(shape[1]), *grown(name, shape[1], *shape[2:6]), "NONE")
        wire.detach()
        net.clearGuides()
        net.setSpecial()
        held.append((net, wire, digest(shapes)))
    print(f"eco route: {len(held)} nets held, {len(names)} to route, {len(widened)} held nets widened near a violation")

    tcl("set_global_routing_layer_adjustment M2-M5 0.25")
    tcl(f"global_route -verbose -congestion_report_file {os.environ['HOC_ROUND_BASE']}.congestion.rpt")
    report = f"{os.environ['HOC_ROUND_BASE']}.drc.rpt"
    if os.path.exists(report):
        os.remove(report)
    # The router's own pin access is not run: on a routed database its write-back of access points
    # crashes, and every pin keeps the access points of the 1.1 route.
    seed = os.environ.get("HOC_ROUND_SEED", "")
    tcl(f"detailed_route -output_drc {report} -verbose 1 -no_pin_access" + (f" -or_seed {seed}" if seed else ""))

    changed = []
    for net, wire, before in held:
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        if digest(wire_shapes(net.getWire())) != before:
            changed.append(net.getName())
    open_nets = [name for name in sorted(names) if block.findNet(name).getWire() is None]
    markers = 0
    if os.path.exists(report):
        with open(report) as handle:
            markers = sum(1 for line in handle if line.strip().startswith("violation type:"))
    tcl(f"write_db {os.environ['HOC_ROUND_OUTPUT']}")
    print(f"eco route: round result {markers} markers, {len(open_nets)} nets without wires, {len(changed)} held nets changed")
    # The router's own markers are left to the rule check, which sees every net.
    if open_nets or changed:
        sys.exit(f"eco route: round failed (open {open_nets[:10]}, changed {changed[:10]})")

    # Layers of the patch nets' wires, for the stage's summary
    layers = set()
    with open(os.environ["HOC_NETS"]) as handle:
        for name in handle.read().split():
            for shape in wire_shapes(block.findNet(name).getWire()):
                if shape[0] in ("via", "block_via"):
                    via = db_tech.findVia(shape[1]) if shape[0] == "via" else block.findVia(shape[1])
                    layers.update(box.getTechLayer().getName() for box in via.getBoxes())
                else:
                    layers.add(shape[1])
    with open(f"{os.environ['HOC_ROUND_BASE']}.layers.txt", "w") as handle:
        handle.write("\n".join(sorted(layers)) + "\n")


def openroad(arguments, log, env=None):
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), "-log", log] + arguments,
                            env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return result.returncode


# The router's rule checker over the patch nets' extent, in a session of its own: violations that touch
# a patch net, as (type, layer, box in um, patch nets)
def check(database, base, patch_nets, box):
    report = f"{base}.check.rpt"
    if os.path.exists(report):
        os.remove(report)
    with open(f"{base}.check.tcl", "w") as handle:
        handle.write(f"read_db {database}\n"
                     f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {report} "
                     f"-marker_name eco\n")
    if openroad([f"{base}.check.tcl"], f"{base}.check.log") != 0 or not os.path.exists(report):
        sys.exit(f"eco route: the rule check failed, see {base}.check.log")
    found = []
    with open(report) as handle:
        entries = handle.read().split("violation type:")[1:]
    for entry in entries:
        kind = entry.splitlines()[0].strip()
        sources = re.findall(r"net:(\S+)", entry)
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if match is None:
            sys.exit(f"eco route: unread violation in {report}: {entry.strip()[:200]}")
        touched = sorted(set(sources) & patch_nets)
        if touched:
            found.append((kind, match.group(5), [float(match.group(n)) for n in range(1, 5)], touched,
                          sorted(set(sources) - patch_nets)))
    return found


def main():
    output = os.environ["HOC_OUTPUT"]
    base = os.path.splitext(output)[0]
    with open(os.environ["HOC_NETS"]) as handle:
        patch_nets = set(handle.read().split())
    with open(os.environ["HOC_CHECK_BOX"]) as handle:
        box = [int(value) for value in handle.read().split()]

    database = os.environ["HOC_INPUT"]
    names = sorted(patch_nets)
    widened = []
    for number in range(1, rounds + 1):
        # Each round tries three orderings of the router side by side and keeps the one with the
        # fewest violations.
        trials = []
        for seed in seeds:
            trial_base = f"{base}.round{number}_seed{seed}"
            with open(f"{trial_base}.nets.txt", "w") as handle:
                handle.write("\n".join(names) + "\n")
            with open(f"{trial_base}.widened.txt", "w") as handle:
                handle.write("".join(f"{net} {layer} {' '.join(f'{value:.3f}' for value in area)}\n"
                                     for net, layer, area in widened))
            env = dict(os.environ, HOC_ROUND_INPUT=database, HOC_ROUND_OUTPUT=f"{trial_base}.odb",
                       HOC_ROUND_NETS=f"{trial_base}.nets.txt", HOC_ROUND_WIDENED=f"{trial_base}.widened.txt",
                       HOC_ROUND_BASE=trial_base, HOC_ROUND="1", HOC_ROUND_SEED=str(seed))
            process = subprocess.Popen(["openroad", "-python", "-exit", "-no_init", "-threads", str(round_threads),
                                        "-log", f"{trial_base}.log", script], env=env,
                                       stdout=open(f"{trial_base}.out", "w"), stderr=subprocess.STDOUT)
            trials.append((seed, trial_base, process))
        results = []
        for seed, trial_base, process in trials:
            code = process.wait()
            with open(f"{trial_base}.out") as handle:
                summary = [line.rstrip() for line in handle if line.startswith("eco route:")]
            print("\n".join(f"round {number} seed {seed}: {line}" for line in summary))
            if code != 0:
                sys.exit(f"eco route: round {number} seed {seed} failed, see {trial_base}.out")
            found = check(f"{trial_base}.odb", trial_base, patch_nets, box)
            print(f"round {number} seed {seed}: {len(found)} rule violations at patch nets")
            results.append((len(found), seed, trial_base, found))
        count, seed, round_base, violations = min(results)
        print(f"round {number}: seed {seed} kept")
        database = f"{round_base}.odb"
        for kind, layer, area, touched, neighbours in violations:
            print(f"round {number}: {kind} on {layer} at ({area[0]:.3f}, {area[1]:.3f}) between {' '.join(touched)} "
                  f"and {' '.join(neighbours) or 'itself'}")
        if not violations:
            break
        names = sorted({name for _, _, _, touched, _ in violations for name in touched})
        for kind, layer, (x1, y1, x2, y2), touched, neighbours in violations:
            for neighbour in neighbours:
                widened.append((neighbour, layer, (x1 - bloat_window, y1 - bloat_window,
                                                   x2 + bloat_window, y2 + bloat_window)))
    if violations:
        sys.exit(f"eco route: {len(violations)} rule violations at patch nets after {rounds} rounds")
    os.replace(database, output)
    os.replace(f"{round_base}.layers.txt", f"{base}.layers.txt")
    with open(f"{base}.layers.txt") as handle:
        layers = handle.read().split()
    print(f"eco route: {number} rounds, 0 rule violations at patch nets, held nets unchanged in every round; "
          f"layers {' '.join(layers)}")


if os.environ.get("HOC_ROUND"):
    run_round()
else:
    main()
