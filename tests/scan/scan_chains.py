#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r'^ ([A-Za-z0-9_]+) (\\\S+ |\S+) \(')
SCAN_CELL = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$')


def fail(message):
    sys.exit(f'scan_chains: {message}')


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        if line.startswith('chain '):
            fields = line.split()
            if len(fields) != 6:
                fail(f'{path}:{number}: unparsed chain line')
            index, clock, scan_in, scan_out, length = fields[1:]
            if int(index) != len(chains):
                fail(f'{path}:{number}: chain {index} out of order')
            if scan_in != f'scan_in[{index}]' or scan_out != f'scan_out[{index}]':
                fail(f'{path}:{number}: chain {index} on ports {scan_in} and {scan_out}')
            chains.append({'clock': clock, 'length': int(length), 'cells': []})
        elif line.startswith('  ') and chains:
            chains[-1]['cells'].append(line.strip())
        else:
            fail(f'{path}:{number}: unparsed line')
    if not chains:
        fail(f'{path}: no chains')
    for index, chain in enumerate(chains):
        if len(chain['cells']) != chain['length']:
            fail(f'chain {index} lists {len(chain["cells"])} cells against a length of {chain["length"]}')
    return chains


def read_cell_types(text):
    types = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match:
            name = match.group(2).strip()
            types[name[1:] if name.startswith('\\') else name] = match.group(1)
    return types


def read_kit_ports(model_files):
    ports = {}
    current = None
    for path in model_files:
        for line in Path(path).read_text().splitlines():
            match = re.match(r'^module (\w+)\s*\((.*)\);', line)
            if match:
                current = match.group(1)
                ports[current] = {}
                continue
            match = re.match(r'^\s*(input|output)\s+(.*);', line)
            if current and match:
                for port in match.group(2).split(','):
                    ports[current][port.strip()] = match.group(1)
            if line.startswith('endmodule'):
                current = None
    return ports


def apply_fault(case, chains, netlist_text):
    """Return the chains, and the netlist text where the case changes it."""
    words = [word for line in Path(case).read_text().splitlines()
             if not line.startswith('#') for word in line.split()]
    if words[:1] == ['drop'] and len(words) == 3:
        chain, position = int(words[1]), int(words[2])
        del chains[chain]['cells'][position]
        chains[chain]['length'] -= 1
        return chains, None
    if words[:1] == ['swap'] and len(words) == 5:
        first = chains[int(words[1])]['cells'][int(words[2])]
        second = chains[int(words[3])]['cells'][int(words[4])]
        spans = []
        for name in (first, second):
            escaped = '\\' + name + ' ' if re.search(r'[^\w]', name) else name
            start = netlist_text.find(f' {escaped} (')
            end = netlist_text.find(');', start)
            pin = re.compile(r'\.SI\(([^()]*)\)').search(netlist_text, start, end)
            if start < 0 or not pin:
                fail(f'no SI pin found on {name}')
            spans.append(pin)
        first_pin, second_pin = sorted(spans, key=lambda pin: pin.start())
        netlist_text = (netlist_text[:first_pin.start(1)] + second_pin.group(1)
                        + netlist_text[first_pin.end(1):second_pin.start(1)] + first_pin.group(1)
                        + netlist_text[second_pin.end(1):])
        print(f'scan_chains: SI of {first} and {second} swapped')
        return chains, netlist_text
    fail(f'{case}: unknown fault')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--kit-models', nargs='+', required=True)
    parser.add_argument('--own-models', nargs='*', default=[])
    parser.add_argument('--fault')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    netlist = Path(args.netlist).resolve()
    netlist_text = netlist.read_text()

    # every chained cell must be a scan flop that drives only QN
    types = read_cell_types(netlist_text)
    chained = set()
    for index, chain in enumerate(chains):
        for name in chain['cells']:
            cell_type = types.get(name)
            if cell_type is None:
                fail(f'chain {index}: {name} is not in the netlist')
            if not SCAN_CELL.match(cell_type):
                fail(f'chain {index}: {name} is a {cell_type}, not a scan flop with QN')
            chained.add(name)
        if chain['clock'] not in ('clk', 'pclk'):
            fail(f'chain {index}: unknown clock {chain["clock"]}')
    unchained = sorted(name for name, cell_type in types.items()
                       if SCAN_CELL.match(cell_type) and name not in chained)
    if unchained:
        fail(f'{len(unchained)} scan flops on no chain, first {unchained[0]}')

    if args.fault:
        chains, faulty_text = apply_fault(args.fault, chains, netlist_text)
        if faulty_text is not None:
            netlist = (out_dir / 'hia_faulty.v').resolve()
            netlist.write_text(faulty_text)
    (out_dir / 'netlist.f').write_text(f'{netlist}\n')
    inversions = [len(chain['cells']) % 2 for chain in chains]

    lines = [
        '// generated by tests/scan/scan_chains.py from the chain order of the layout',
        f'localparam int CHAINS = {len(chains)};',
        'localparam int CHAIN_LENGTH [CHAINS] = \'{' + ', '.join(str(c['length']) for c in chains) + '};',
        'localparam bit CHAIN_INVERTS [CHAINS] = \'{' + ', '.join(map(str, inversions)) + '};',
        'localparam bit CHAIN_ON_PCLK [CHAINS] = \'{' +
        ', '.join('1' if c['clock'] == 'pclk' else '0' for c in chains) + '};',
    ]
    (out_dir / 'chains.svh').write_text('\n'.join(lines) + '\n')

    # the kit models only the regular threshold cells, so the low and super-low
    # ones are wrapped around their regular twins, which have the same function
    own = set()
    for path in args.own_models:
        own.update(re.findall(r'^module (\w+)', Path(path).read_text(), re.M))
    kit = read_kit_ports(args.kit_models)
    wrappers = ['// generated by tests/scan/scan_chains.py from the kit models\n']
    for cell_type in sorted(set(types.values())):
        match = re.match(r'^(\w+)_ASAP7_75t_(L|SL)$', cell_type)
        if not match or cell_type in own:
            continue
        twin = match.group(1) + '_ASAP7_75t_R'
        if twin not in kit:
            fail(f'{cell_type}: no model of {twin}')
        ports = kit[twin]
        wrappers.append(f'module {cell_type} ({", ".join(ports)});\n')
        for port, direction in ports.items():
            wrappers.append(f'  {direction} {port};\n')
        wrappers.append(f'  {twin} regular ({", ".join(f".{p}({p})" for p in ports)});\n')
        wrappers.append('endmodule\n')
    (out_dir / 'vt_cells.v').write_text(''.join(wrappers))

    print(f'scan_chains: {len(chains)} chains, {len(chained)} cells, lengths '
          + ' '.join(str(c['length']) for c in chains))


if __name__ == '__main__':
    main()
