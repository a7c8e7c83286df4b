"""Finds the logic that a functional ECO carries into the routed database.

The released and the patched RTL are synthesized alike, so registers keep their names while gate and net names
differ, and synthesis may rebuild unchanged logic from other gates. Each net of both netlists is therefore
simulated over random patterns, with every leaf (a register, macro or kept module output, an input port) given
the same patterns in both. A register of the patched modules changes when its D value differs from that of its
namesake. Its D cone is carried in down to the nets whose values the released netlist already has. Random
patterns can only suggest that two nets are equal: the equivalence checks of sign-off prove the result.

Usage: eco_cones.py RELEASED.v PATCHED.v CELLS.lef... --liberty LIB... --modules PREFIX... --out PATCH.tcl
       --summary SUMMARY.txt
"""

import argparse
import gzip
import random
import re
import sys

# SEQUENTIAL CELLS AND LEAVES
REGISTER_CELL = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL)')
LEAF_MODULES = {'clock_mux'}
LEAF_CELL = re.compile(r'^ICG')


def register_name(instance):
    """The RTL name of a register instance: synthesis appends the kind of flop after a '$'."""
    return instance.split('$', 1)[0]


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """The top module of a flat netlist: instances with their pin connections, and each net's driver."""

    def __init__(self, path, top, directions):
        with open(path) as netlist:
            text = netlist.read()
        start = re.search(r'^module\s+%s\s*\(' % re.escape(top), text, re.M)
        if not start:
            sys.exit('eco_cones: no module %s in %s' % (top, path))
        body = text[start.end():text.index('endmodule', start.end())]
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        for match in re.finditer(r'^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);', body, re.M):
            for name in match.group(2).split(','):
                name = name.strip()
                if match.group(1):
                    high, low = map(int, re.findall(r'\d+', match.group(1)))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add('%s[%d]' % (name, bit))
                else:
                    self.inputs.add(name)
        if re.search(r'^\s*assign\s', body, re.M):
            sys.exit('eco_cones: %s has assign statements, which this script does not read' % path)
        instance = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
        for match in instance.finditer(body):
            cell, name, connections = match.group(1), match.group(2), match.group(3)
            if cell in ('input', 'output', 'wire', 'inout', 'module', 'assign'):
                continue
            name = name.lstrip('\\')
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)', connections):
                net = net.strip()
                if net.startswith('{'):
                    # a bus, most significant bit first
                    bits = [bit.strip().lstrip('\\') for bit in net.strip('{} ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins['%s[%d]' % (pin, index)] = bit
                elif net:
                    pins[pin] = net.lstrip('\\')
            self.cells[name] = cell
            self.pins[name] = pins
            cell_directions = directions.get(cell)
            for pin, net in pins.items():
                if cell_directions is None:
                    if cell not in LEAF_MODULES:
                        sys.exit('eco_cones: no LEF view of %s (%s)' % (cell, name))
                    direction = 'OUTPUT' if pin == 'clk_out' else 'INPUT'
                else:
                    direction = cell_directions.get(pin)
                    if direction is None:
                        sys.exit('eco_cones: %s has no pin %s' % (cell, pin))
                if direction == 'OUTPUT':
                    self.driver[net] = (name, pin)
                    self.outputs.setdefault(name, set()).add(pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, name):
        cell = self.cells[name]
        return (bool(REGISTER_CELL.match(cell) or LEAF_CELL.match(cell)) or cell in LEAF_MODULES
                or not cell.endswith(('_R', '_L', '_SL')))

    def registers(self):
        return {register_name(name): name for name, cell in self.cells.items() if REGISTER_CELL.match(cell)}


class Values:
    """Values of the nets of one netlist over a set of random patterns, one bit a pattern in one integer.

    Leaves (registers, macros, kept modules, ports) take the same patterns in both netlists, drawn from their
    names, so that a net of each netlist with equal values computes the same function of the leaves.
    """

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, name):
        return random.Random(name).getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.memo[current] = self.mask if current == "1'b1" else 0
            elif current in self.netlist.inputs or current not in self.netlist.driver:
                self.memo[current] = self.leaf('net ' + current)
            else:
                instance, pin = self.netlist.driver[current]
                if self.netlist.is_leaf(instance):
                    cell = self.netlist.cells[instance]
                    leaf = register_name(instance) if REGISTER_CELL.match(cell) else instance
                    self.memo[current] = self.leaf('leaf %s %s' % (leaf, pin))
                else:
                    outputs = self.netlist.outputs[instance]
                    inputs = {p: n for p, n in self.netlist.pins[instance].items() if p not in outputs}
                    pending = [n for n in inputs.values() if n not in self.memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    function = self.functions.get(self.netlist.cells[instance], {}).get(pin)
                    if function is None:
                        sys.exit('eco_cones: no function for %s/%s' % (self.netlist.cells[instance], pin))
                    self.memo[current] = function({p: self.memo[n] for p, n in inputs.items()}) & self.mask
            stack.pop()
        return self.memo[net]


def read_functions(liberty_files):
    """Each cell's output functions from Liberty, as Python functions of a dict of input values."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    python = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)
                    python = python.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[cell][pin] = eval('lambda v: ' + python)
    return functions


def tcl_word(text):
    return '{%s}' % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('released')
    parser.add_argument('patched')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--top', default='ranging_rx')
    parser.add_argument('--modules', nargs='+', required=True,
                        help='instance prefixes of the modules that the patch changes')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files with the cell functions')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--out', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    released = Netlist(args.released, args.top, directions)
    patched = Netlist(args.patched, args.top, directions)
    functions = read_functions(args.liberty)
    released_values = Values(released, functions, args.patterns)
    patched_values = Values(patched, functions, args.patterns)

    def in_modules(name):
        return any(name.startswith(prefix + '.') for prefix in args.modules)

    # RELEASED NETS BY VALUE
    # Leaves and the gates of the patched modules come first, so that reused logic stays near the patch. A
    # constant is never taken from elsewhere.
    known = {}
    drivers = sorted(released.driver.items(), key=lambda item: not (released.is_leaf(item[1][0])
                                                                     or in_modules(item[1][0])))
    for net, (instance, pin) in drivers:
        value = released_values.value(net)
        if value not in (0, released_values.mask):
            known.setdefault(value, net)
    for net in released.inputs:
        known.setdefault(released_values.value(net), net)

    # CHANGED AND NEW REGISTERS
    # Only registers of the patched modules are compared: elsewhere synthesis may build the same function from
    # other gates, and that logic is left as it is routed.
    released_registers = released.registers()
    patched_registers = patched.registers()
    changed = []
    added = []
    for register, instance in sorted(patched_registers.items()):
        if not in_modules(register):
            continue
        d_net = patched.pins[instance]['D']
        if register not in released_registers:
            added.append(register)
        elif patched_values.value(d_net) != released_values.value(released.pins[released_registers[register]]['D']):
            changed.append(register)
    removed = [r for r in released_registers
               if any(r.startswith(prefix + '.') for prefix in args.modules) and r not in patched_registers]

    # CONES
    # Each gate of a changed cone whose output value is new becomes a new instance; its inputs are carried in the
    # same way, down to nets that the released netlist has.
    new_instances = []
    new_nets = {}

    def carry(net):
        value = patched_values.value(net)
        if value in known:
            return ('old', known[value])
        if net in new_nets:
            return ('new', new_nets[net])
        # the complement of a released net costs one inverter
        if value ^ patched_values.mask in known:
            new_nets[net] = 'eco1_net_%d' % len(new_nets)
            new_instances.append(('eco1_cell_%d' % len(new_instances), args.inverter,
                                  {'Y': ('new', new_nets[net]), 'A': ('old', known[value ^ patched_values.mask])}))
            return ('new', new_nets[net])
        instance, out_pin = patched.driver[net]
        if patched.is_leaf(instance):
            register = register_name(instance)
            if register in added:
                return ('new', 'eco1_q_' + str(added.index(register)))
            sys.exit('eco_cones: leaf %s of the patched netlist is not in the released one' % instance)
        # every output of the gate gets its new net at once, so that a second output reuses the instance
        outputs = patched.outputs[instance]
        connections = {}
        for pin in sorted(outputs):
            output_net = patched.pins[instance][pin]
            new_nets[output_net] = 'eco1_net_%d' % len(new_nets)
            connections[pin] = ('new', new_nets[output_net])
        for pin, input_net in sorted(patched.pins[instance].items()):
            if pin not in outputs:
                connections[pin] = carry(input_net)
        new_instances.append(('eco1_cell_%d' % len(new_instances), patched.cells[instance], connections))
        return ('new', new_nets[net])

    d_connections = []
    for register in changed:
        d_connections.append((register, carry(patched.pins[patched_registers[register]]['D'])))
    registers_added = []
    for index, register in enumerate(added):
        instance = patched_registers[register]
        connections = {}
        for pin, net in sorted(patched.pins[instance].items()):
            if pin == 'CLK':
                connections[pin] = ('clock', net)
            elif directions[patched.cells[instance]].get(pin) == 'OUTPUT':
                connections[pin] = ('new', 'eco1_q_%d' % index)
            else:
                connections[pin] = carry(net)
        registers_added.append((register, patched.cells[instance], connections))

    # PATCH
    def connection_list(connections):
        return ' '.join('%s {%s %s}' % (pin, kind, net) for pin, (kind, net) in sorted(connections.items()))

    with open(args.out, 'w') as out:
        out.write('# Written by flow/eco_cones.py from %s and %s\n' % (args.released, args.patched))
        out.write('set eco_new_cells {\n')
        for name, cell, connections in new_instances:
            out.write('    {%s %s {%s}}\n' % (name, cell, connection_list(connections)))
        out.write('}\n')
        out.write('set eco_new_registers {\n')
        for register, cell, connections in registers_added:
            out.write('    {%s %s {%s}}\n' % (tcl_word(register), cell, connection_list(connections)))
        out.write('}\n')
        out.write('set eco_d_pins {\n')
        for register, (kind, net) in d_connections:
            out.write('    {%s {%s %s}}\n' % (tcl_word(register), kind, tcl_word(net)))
        out.write('}\n')
        out.write('set eco_removed_registers {%s}\n' % ' '.join(tcl_word(r) for r in removed))

    # ESTIMATE
    # Every new cell and new register is added; the nets routed again are the new nets, the released nets that
    # gain a load, the D nets that lose one, and the nets of the gates left without a load.
    old_loaded = {net for _, _, connections in new_instances + [(r, c, k) for r, c, k in registers_added]
                  for kind, net in connections.values() if kind == 'old'}
    old_d_nets = {released.pins[released_registers[r]]['D'] for r in changed}
    dead = set()
    for net in old_d_nets:
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in released.driver:
                continue
            instance, pin = released.driver[current]
            if released.is_leaf(instance) or instance in dead:
                continue
            users = [load for output in released.outputs[instance]
                     for load in released.loads.get(released.pins[instance][output], [])
                     if load[0] not in dead and not (load[1] == 'D' and register_name(load[0]) in changed)]
            if users:
                continue
            dead.add(instance)
            stack.extend(n for p, n in released.pins[instance].items() if p not in released.outputs[instance])
    dead_nets = {n for instance in dead for n in released.pins[instance].values()}
    with open(args.summary, 'w') as summary:
        summary.write('changed_registers %d\n' % len(changed))
        summary.write('added_registers %d\n' % len(added))
        summary.write('removed_registers %d\n' % len(removed))
        summary.write('cells_added_estimate %d\n' % (len(new_instances) + len(added)))
        summary.write('cells_removed_estimate %d\n' % len(dead))
        summary.write('nets_rerouted_estimate %d\n' % len(set(new_nets.values()) | old_loaded | old_d_nets | dead_nets
                                                           | {'eco1_q_%d' % i for i in range(len(added))}))
        for register in changed:
            summary.write('changed %s\n' % register)
        for register in added:
            summary.write('added %s\n' % register)
        for register in removed:
            summary.write('removed %s\n' % register)
    print(open(args.summary).read(), end='')


if __name__ == '__main__':
    main()
