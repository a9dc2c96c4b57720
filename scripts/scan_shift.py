#!/usr/bin/env python3
"""Scan shift simulation of every chain of a flat mctf gate netlist."""

import argparse
import copy
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / 'tests' / 'gate'))
import liberty_models  # noqa: E402

CHAIN_CLOCKS = ['clk'] * 8 + ['pclk']
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
SIMPLE_NAME = re.compile(r'[A-Za-z_][\w$]*')
WINDOW = 64


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


# Netlist
class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.modules = set()
        tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(('/*', '//'))]
        self.tokens = tokens
        self.position = 0
        found = False
        while self.position < len(tokens):
            if self.next() == 'module':
                name = self.name()
                self.modules.add(name)
                if name == top:
                    self.parse_module()
                    found = True
        if not found:
            raise ValueError(f'module {top} not found in {path}')
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def name(self):
        token = self.next()
        if token.startswith('\\'):
            body = token[1:]
            return body if SIMPLE_NAME.fullmatch(body) else token
        return token

    def skip_to(self, end):
        while self.next() != end:
            pass

    def range(self):
        if self.peek() != '[':
            return None
        self.next()
        high = int(self.next())
        self.next()
        low = int(self.next())
        self.next()
        return high, low

    def reference(self):
        """One bit or a list of bits, as written in a connection or an assign."""
        if self.peek() == '{':
            self.next()
            bits = []
            while True:
                bits += self.reference()
                if self.next() == '}':
                    return bits
        if self.peek() == ')':
            return []
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", self.peek()):
            value = self.next().split("'")[1][1:]
            return [f"1'b{bit}" for bit in value]
        name = self.name()
        if self.peek() != '[':
            width = self.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            return [name]
        self.next()
        high = int(self.next())
        if self.peek() == ':':
            self.next()
            low = int(self.next())
            self.next()
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        self.next()
        return [f'{name}[{high}]']

    def parse_module(self):
        self.widths = {}
        self.skip_to(';')
        while True:
            keyword = self.next()
            if keyword == 'endmodule':
                return
            if keyword in ('input', 'output', 'inout', 'wire'):
                width = self.range()
                while True:
                    name = self.name()
                    if width:
                        self.widths[name] = width
                    if keyword != 'wire':
                        self.ports[name] = (keyword, width)
                    if self.next() == ';':
                        break
            elif keyword == 'assign':
                left = self.reference()
                self.next()
                right = self.reference()
                self.next()
                self.assigns += list(zip(left, right))
            else:
                master = keyword
                instance = self.name()
                self.next()
                pins = {}
                while self.peek() != ')':
                    self.next()
                    pin = self.next()
                    self.next()
                    pins[pin] = self.reference()
                    self.next()
                    if self.peek() == ',':
                        self.next()
                self.next()
                self.next()
                self.instances[instance] = (master, pins)


def port_bits(netlist, direction):
    bits = []
    for name, (kind, width) in netlist.ports.items():
        if kind != direction:
            continue
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits += [f'{name}[{index}]' for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


# Structure
class Structure:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for bit in port_bits(netlist, 'input'):
            self.drivers.setdefault(bit, []).append(('port', bit))
        for left, right in netlist.assigns:
            self.drivers.setdefault(left, []).append(('assign', right))
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                if cell and cell['pins'].get(pin, {}).get('direction') == 'output':
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append(('cell', instance, pin))
        self.roots = {}
        self.kinds = {}

    def kind(self, master):
        if master not in self.kinds:
            self.kinds[master] = self.classify(master)
        return self.kinds[master]

    def classify(self, master):
        cell = self.cells.get(master)
        if master.startswith('SDF'):
            return 'scan'
        if not cell:
            return 'other'
        inputs = [pin for pin, data in cell['pins'].items() if data.get('direction') == 'input']
        outputs = [data.get('function', '') for data in cell['pins'].values() if data.get('direction') == 'output']
        if len(inputs) == 1 and len(outputs) == 1 and not cell['ff']:
            function = re.sub(r'[\s()]', '', outputs[0])
            if function == inputs[0]:
                return 'buffer'
            if function == '!' + inputs[0]:
                return 'inverter'
        if cell['statetable'] and 'GCLK' in cell['pins']:
            return 'clock_gate'
        return 'other'

    def describe(self, driver):
        if driver[0] == 'cell':
            return f'{driver[1]}/{driver[2]} ({self.netlist.instances[driver[1]][0]})'
        return f'{driver[0]} {driver[1]}'

    def clock_root(self, net):
        """Port at the root of a clock net, through buffers, inverters and clock gates."""
        path = []
        root = None
        for _ in range(64):
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                break
            driver = drivers[0]
            if driver[0] == 'port':
                root = driver[1]
                break
            if driver[0] == 'assign':
                net = driver[1]
                continue
            master, pins = self.netlist.instances[driver[1]]
            kind = self.kind(master)
            if kind in ('buffer', 'inverter'):
                net = next(bits[0] for pin, bits in pins.items() if pin != driver[2])
            elif kind == 'clock_gate':
                net = pins['CLK'][0]
            else:
                break
        for visited in path:
            self.roots[visited] = root
        return root

    def step(self, chain, driver, result):
        """Adds one driver to the trace and returns the net feeding it, or None where the trace ends."""
        if driver[0] == 'port':
            result['start'] = driver[1]
            if driver[1] != f'scan_in[{chain}]':
                result['problems'].append(f'chain starts at port {driver[1]}')
            return None
        if driver[0] == 'assign':
            if driver[1].startswith("1'b"):
                result['problems'].append(f'chain end tied to {driver[1]}')
                return None
            return driver[1]
        instance, pin = driver[1], driver[2]
        master, pins = self.netlist.instances[instance]
        kind = self.kind(master)
        if kind == 'scan' and pin in ('Q', 'QN'):
            result['flops'].append(instance)
            result['inverters'] += pin == 'QN'
            return pins['SI'][0]
        if kind in ('buffer', 'inverter'):
            result['buffers' if kind == 'buffer' else 'inverters'] += 1
            return next(bits[0] for name, bits in pins.items() if name != pin)
        result['problems'].append(f'path through {instance}/{pin} ({master})')
        return None

    def trace(self, chain, net, seen, result):
        """Walks back from a net towards scan_in, collecting flops from the chain end."""
        while net is not None:
            if net in seen:
                result['problems'].append(f'loop at net {net}')
                break
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                result['problems'].append(f'net {net} has no driver')
                break
            if len(drivers) > 1:
                names = ', '.join(self.describe(driver) for driver in drivers)
                result['problems'].append(f'net {net} has {len(drivers)} drivers: {names}')
                branches = []
                for driver in drivers:
                    branch = copy.deepcopy(result)
                    branches.append(self.trace(chain, self.step(chain, driver, branch), set(seen), branch))
                return next((branch for branch in branches if branch['start'] == f'scan_in[{chain}]'), branches[0])
            net = self.step(chain, drivers[0], result)
        return result


# Stimulus and response
def prbs23(seed, length):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def measure(stimulus, response):
    """Delay and inversion that map the stimulus onto the end of the response, or None."""
    windows = {}
    for start in range(len(stimulus) - WINDOW + 1):
        windows.setdefault(tuple(stimulus[start:start + WINDOW]), start)
    last = len(response) - WINDOW
    tail = tuple(response[last:])
    for inverted in (False, True):
        key = tuple(bit ^ inverted for bit in tail) if inverted else tail
        if key in windows:
            return last - windows[key], inverted
    return None


def liberty_files():
    command = 'source flow/settings.tcl; puts [join [concat $slow_libs $macro_libs] \\n]'
    output = subprocess.run(['tclsh'], input=command, text=True, capture_output=True, cwd=ROOT,
                            env=dict(os.environ, FLOW_HOME=os.environ.get('FLOW_HOME', '/opt/orfs/flow')))
    if output.returncode != 0:
        fail(f'reading the Liberty list from flow/settings.tcl: {output.stderr.strip()}')
    return output.stdout.split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--work', default=os.path.join(os.environ.get('BUILD', 'build/mctf'), 'scan_shift'))
    parser.add_argument('--threads', type=int, default=int(os.environ.get('THREADS', '4')))
    args = parser.parse_args()
    started = time.time()

    for tool in ('verilator', 'tclsh', 'make'):
        if shutil.which(tool) is None:
            fail(f'{tool} not found')
    if not Path(args.netlist).is_file():
        fail(f'netlist {args.netlist} not found')
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Netlist and cells
    try:
        netlist = Netlist(args.netlist, 'mctf')
    except (ValueError, IndexError) as error:
        fail(f'reading {args.netlist}: {error or "unexpected end of file"}')
    masters = {master for master, _ in netlist.instances.values()}
    submodules = masters & netlist.modules
    if submodules:
        fail(f'netlist is not flat, instantiates {", ".join(sorted(submodules))}')
    libraries = liberty_files()
    cells = liberty_models.read_liberty(libraries, masters)
    structure = Structure(netlist, cells)
    print(f'netlist {args.netlist}: {len(netlist.instances)} instances, '
          f'{sum(structure.kind(master) == "scan" for master, _ in netlist.instances.values())} scan flops')

    # Chains by structure
    problems = []
    chains = []
    owner = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        start = {'flops': [], 'inverters': 0, 'buffers': 0, 'problems': [], 'start': None}
        traced = structure.trace(chain, f'scan_out[{chain}]', set(), start)
        traced['flops'].reverse()
        for flop in traced['flops']:
            if flop in owner:
                traced['problems'].append(f'{flop} is also on chain {owner[flop]}')
            owner.setdefault(flop, chain)
            root = structure.clock_root(netlist.instances[flop][1]['CLK'][0])
            if root != clock:
                traced['problems'].append(f'{flop} is clocked from {root}, not {clock}')
        chains.append(traced)
    scan_flops = [name for name, (master, _) in netlist.instances.items() if structure.kind(master) == 'scan']
    loose = [flop for flop in scan_flops if flop not in owner]
    if loose:
        problems.append(f'{len(loose)} scan flops on no chain, first {loose[0]}')
    shorted = sorted(net for net, drivers in structure.drivers.items() if len(drivers) > 1)
    if shorted:
        problems.append(f'{len(shorted)} nets with more than one driver: {", ".join(shorted[:10])}')

    # Simulation model
    have = sorted(str(path) for path in (ROOT / 'tb' / 'models').glob('*.sv'))
    handmade = set()
    for path in have:
        handmade.update(liberty_models.MODULE.findall(Path(path).read_text()))
    generated = []
    for master in sorted(masters - handmade):
        if master in cells:
            try:
                generated.append(liberty_models.cell_model(cells[master]))
            except ValueError as error:
                fail(f'cell model {error}')
        elif all(not pins for name, (used, pins) in netlist.instances.items() if used == master):
            generated.append(f'module {master};\nendmodule')
        else:
            fail(f'cell model {master}: not in the Liberty files and no hand model')
    (work / 'cells.v').write_text('\n\n'.join(generated) + '\n')

    longest = max(len(traced['flops']) for traced in chains)
    cycles = 2 * longest + WINDOW + 64
    stimulus = [prbs23(0x1F35A7 * (chain + 3), cycles) for chain in range(len(CHAIN_CLOCKS))]
    with open(work / 'pattern.hex', 'w') as handle:
        for cycle in range(cycles):
            word = sum(stimulus[chain][cycle] << chain for chain in range(len(CHAIN_CLOCKS)))
            handle.write(f'{word:03x}\n')

    # A net with two drivers is already a structural failure above, so Verilator's MULTIDRIVEN
    # warning is waived to let the chains be simulated all the same.
    build = ['verilator', '--binary', '--timing', '-j', str(args.threads), '--timescale', '1ns/1ps',
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN', '--x-assign', 'unique', '--x-initial', 'unique',
             '-fno-dfg', '-CFLAGS', '-O0', '--top-module', 'scan_shift_tb', '-Mdir', str(work / 'obj'),
             '-o', 'Vscan_shift_tb', str(ROOT / 'tests' / 'gate' / 'scan_shift_tb.sv'), str(work / 'cells.v'), *have,
             str(Path(args.netlist).resolve())]

    # The model is rebuilt only when a source or the command changes
    digest = hashlib.sha256(' '.join(build).encode())
    for source in build[-len(have) - 3:]:
        digest.update(Path(source).read_bytes())
    stamp = work / 'obj' / 'sources.sha256'
    binary = work / 'obj' / 'Vscan_shift_tb'
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print('model up to date')
    else:
        stamp.unlink(missing_ok=True)
        with open(work / 'build.log', 'w') as log:
            built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            fail(f'Verilator build, see {work / "build.log"}')
        stamp.write_text(digest.hexdigest())
        print(f'model built in {time.time() - started:.0f} s')

    response_file = work / 'response.hex'
    response_file.unlink(missing_ok=True)
    try:
        run = subprocess.run([str(binary), f'+pattern={work / "pattern.hex"}', f'+response={response_file}',
                              f'+cycles={cycles}', '+verilator+rand+reset+2', '+verilator+seed+7'],
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail('simulation timed out after 30 min')
    if run.returncode != 0 or not response_file.is_file():
        fail(f'simulation did not finish: {run.stdout[-500:]}{run.stderr[-500:]}')
    words = [int(line, 16) for line in response_file.read_text().split()]
    if len(words) != cycles:
        fail(f'response has {len(words)} cycles, {cycles} expected')

    # Verdict per chain
    failed = 0
    for chain, (clock, traced) in enumerate(zip(CHAIN_CLOCKS, chains)):
        length = len(traced['flops'])
        inverted = traced['inverters'] % 2 == 1
        response = [(word >> chain) & 1 for word in words]
        found = measure(stimulus[chain], response)
        errors = list(traced['problems'])
        mismatches = sum(response[cycle] != stimulus[chain][cycle - length] ^ inverted for cycle in range(length, cycles))
        if mismatches:
            errors.append(f'{mismatches} of {cycles - length} bits differ from the expected stream')
        if found is None:
            measured = 'no pattern seen'
        else:
            measured = f'{found[0]} {"inverted" if found[1] else "true"}'
        verdict = 'FAIL' if errors else 'PASS'
        failed += bool(errors)
        print(f'{verdict} chain {chain} on {clock}: {length} flops, {traced["inverters"] - length} extra inverters, '
              f'{traced["buffers"]} buffers, expected {length} {"inverted" if inverted else "true"}, measured {measured}')
        for error in errors[:5]:
            print(f'     {error}')
        if len(errors) > 5:
            print(f'     and {len(errors) - 5} more')
    for problem in problems:
        print(f'FAIL {problem}')
    failed += len(problems)

    print(f'{cycles} shift cycles, {time.time() - started:.0f} s')
    print(f'{len(CHAIN_CLOCKS) - min(failed, len(CHAIN_CLOCKS))} chains passed, {failed} failures')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
