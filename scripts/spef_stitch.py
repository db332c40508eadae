#!/usr/bin/env python3
# usage: scripts/spef_stitch.py --top TOP.spef --block BLOCK.spef --instance u_slice0 [--instance ...] --output FLAT.spef

import argparse
import gzip
import os
import re
import sys
import time

HEADER_KEYS = ('*DIVIDER', '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT')
NET_SECTIONS = ('*CONN', '*CAP', '*RES', '*INDUC')
UNSUPPORTED = ('*PHYSICAL_PORTS', '*DEFINE', '*PDEFINE', '*R_NET', '*D_PNET', '*R_PNET')
ESCAPED = re.compile(r'\\(.)')


class StitchError(Exception):
    pass


def unescape(name):
    return ESCAPED.sub(r'\1', name)


def add_values(first, second):
    try:
        left = [float(part) for part in first.split(':')]
        right = [float(part) for part in second.split(':')]
    except ValueError:
        raise StitchError(f'value {first} or {second} is not a number')
    if len(left) != len(right):
        raise StitchError(f'cannot add a single value to a triplet ({first}, {second})')
    return ':'.join(f'{a + b:.6g}' for a, b in zip(left, right))


class Net:
    def __init__(self, token, total, line):
        self.token = token
        self.total = total
        self.line = line
        self.sections = {name: [] for name in NET_SECTIONS}


class Spef:
    def __init__(self, path):
        self.path = path
        try:
            self.stream = gzip.open(path, 'rt') if path.endswith('.gz') else open(path, buffering=1 << 22)
        except OSError as error:
            raise StitchError(f'cannot read {path}: {error.strerror}')
        self.number = 0
        self.pending = None
        self.header = []
        self.settings = {}
        self.names = {}
        self.power = []
        self.port_lines = []
        self.ports = {}
        self.read_head()

    def fail(self, message, line=None):
        raise StitchError(f'{self.path}:{line or self.number}: {message}')

    def next_line(self):
        if self.pending is not None:
            line, self.pending = self.pending, None
            return line
        for line in self.stream:
            self.number += 1
            if line.strip() and not line.startswith('//'):
                return line
        return None

    def read_head(self):
        line = self.next_line()
        if line is None or not line.startswith('*SPEF'):
            self.fail('not a SPEF file (no *SPEF line first)')
        self.header.append(line)
        section = 'header'
        while True:
            line = self.next_line()
            if line is None:
                self.fail('file ends before the first *D_NET')
            keyword = line.split(None, 1)[0]
            if keyword.startswith('*') and not keyword[1:].isdigit():
                if keyword == '*D_NET':
                    self.pending = line
                    break
                if keyword in UNSUPPORTED:
                    self.fail(f'{keyword} is not supported by the stitcher')
                if keyword == '*NAME_MAP':
                    section = 'names'
                elif keyword in ('*POWER_NETS', '*GROUND_NETS'):
                    section = 'power'
                    self.power.append(line)
                elif keyword == '*PORTS':
                    section = 'ports'
                elif section == 'header':
                    self.header.append(line)
                    self.settings[keyword] = ' '.join(line.split()[1:])
                else:
                    self.fail(f'unexpected {keyword} after the header')
                continue
            fields = line.split()
            if section == 'names':
                if len(fields) != 2 or fields[0][0] != '*':
                    self.fail(f'name map entry not understood: {line.strip()}')
                self.names[fields[0]] = fields[1]
            elif section == 'power':
                self.power.append(line)
            elif section == 'ports':
                if len(fields) < 2:
                    self.fail(f'port entry not understood: {line.strip()}')
                self.port_lines.append(line)
                self.ports[unescape(self.names.get(fields[0], fields[0]))] = (fields[0], fields[1])
            else:
                self.fail(f'line not understood in the header: {line.strip()}')
        missing = [key for key in HEADER_KEYS if key not in self.settings]
        if missing:
            self.fail(f'header has no {", ".join(missing)}')
        self.divider = self.settings['*DIVIDER']
        self.delimiter = self.settings['*DELIMITER']

    def nets(self):
        while True:
            line = self.next_line()
            if line is None:
                return
            fields = line.split()
            if fields[0] != '*D_NET' or len(fields) != 3:
                if fields[0] in UNSUPPORTED:
                    self.fail(f'{fields[0]} is not supported by the stitcher')
                self.fail(f'expected *D_NET, found: {line.strip()}')
            net = Net(fields[1], fields[2], self.number)
            lines = None
            while True:
                line = self.next_line()
                if line is None:
                    self.fail(f'file ends inside *D_NET {self.label(net.token)}', net.line)
                keyword = line.split(None, 1)[0]
                if keyword == '*END':
                    break
                if keyword in NET_SECTIONS:
                    lines = net.sections[keyword]
                elif lines is None or keyword == '*D_NET':
                    self.fail(f'line not understood in *D_NET {self.label(net.token)}: {line.strip()}')
                else:
                    lines.append(line)
            yield net

    def label(self, token):
        return self.names.get(token, token)

    def raw(self, net):
        text = [f'*D_NET {net.token} {net.total}\n']
        for name in NET_SECTIONS:
            if net.sections[name]:
                text.append(f'{name}\n')
                text.extend(net.sections[name])
        text.append('*END\n\n')
        return ''.join(text)


def escape(name, divider):
    return ''.join(c if c.isalnum() or c in '_' + divider else '\\' + c for c in name)


class Copy:
    def __init__(self, block, instance, base, instance_token):
        self.block = block
        self.instance = instance
        self.base = base
        self.prefix = escape(instance, block.divider) + block.divider
        self.instance_token = instance_token
        self.port_spelling = {}
        self.joins = {}
        self.stubs = set()
        self.current = None

    def fail(self, message):
        net = self.current
        self.block.fail(f'{message} in net {self.block.label(net.token)}', net.line)

    def index(self, token):
        if not token[1:].isdigit():
            self.fail(f'{token} is neither a name map index nor a name')
        return f'*{int(token[1:]) + self.base}'

    def port(self, token):
        name = unescape(self.block.names.get(token, token))
        if name not in self.block.ports:
            self.fail(f'node {token} is neither a pin, a net node nor a port')
        if name in self.stubs:
            self.fail(f'port {name} appears, though the block has no net on it')
        return f'{self.instance_token}{self.block.delimiter}{self.port_spelling.get(name, self.block.ports[name][0])}'

    def node(self, token):
        head, mark, tail = token.rpartition(self.block.delimiter)
        if not mark:
            return self.port(token)
        if head in self.joins and tail.isdigit():
            merged, offset = self.joins[head]
            return f'{merged}{mark}{int(tail) + offset}'
        if head[0] == '*':
            return f'{self.index(head)}{mark}{tail}'
        return f'{self.prefix}{head}{mark}{tail}'

    def net(self, token):
        if token[0] == '*':
            return self.index(token)
        return self.prefix + token

    def conn(self, line):
        fields = line.split()
        if fields[0] not in ('*I', '*N') or len(fields) < 2:
            self.fail(f'connection not understood: {line.strip()}')
        fields[1] = self.node(fields[1])
        for i, field in enumerate(fields[:-1]):
            if field == '*D' and fields[i + 1][0] == '*':
                fields[i + 1] = self.index(fields[i + 1])
        return fields

    def element(self, line, section):
        fields = line.split()
        if section == '*CAP' and len(fields) == 3:
            fields[1] = self.node(fields[1])
        elif len(fields) == 4:
            fields[1] = self.node(fields[1])
            fields[2] = self.node(fields[2])
        else:
            self.fail(f'{section} element not understood: {line.strip()}')
        return fields

    def write(self, net, out):
        self.current = net
        out.write(f'*D_NET {self.net(net.token)} {net.total}\n')
        if net.sections['*CONN']:
            out.write('*CONN\n')
            for line in net.sections['*CONN']:
                out.write(' '.join(self.conn(line)) + '\n')
        for section in NET_SECTIONS[1:]:
            if net.sections[section]:
                out.write(f'{section}\n')
                for line in net.sections[section]:
                    out.write(' '.join(self.element(line, section)) + '\n')
        out.write('*END\n\n')


def internal_ids(net, token, delimiter):
    ids = [0]
    for section in NET_SECTIONS[1:]:
        for line in net.sections[section]:
            for field in line.split()[1:-1]:
                head, mark, tail = field.rpartition(delimiter)
                if mark and head == token and tail.isdigit():
                    ids.append(int(tail))
    return max(ids)


def merge(top, net, boundary, port_nets, out):
    delimiter = top.delimiter
    total = net.total
    conn = []
    for line in net.sections['*CONN']:
        fields = line.split()
        if fields[0] == '*I' and fields[1] in boundary:
            continue
        conn.append(' '.join(fields))
    elements = {section: [] for section in NET_SECTIONS[1:]}
    ground = {}
    for section in NET_SECTIONS[1:]:
        for line in net.sections[section]:
            fields = line.split()
            if section == '*CAP' and len(fields) == 3 and fields[1] in boundary:
                ground[fields[1]] = add_values(ground.get(fields[1], '0'), fields[2])
            elif len(fields) < 3:
                top.fail(f'{section} element not understood in net {top.label(net.token)}: {line.strip()}', net.line)
            else:
                elements[section].append(fields[1:])
    for pin, (copy, port) in boundary.items():
        if port not in port_nets:
            continue
        block_net = port_nets[port]
        copy.current = block_net
        total = add_values(total, block_net.total)
        for line in block_net.sections['*CONN']:
            if not line.startswith('*P'):
                conn.append(' '.join(copy.conn(line)))
        pins = {line.split()[1] for line in block_net.sections['*CONN'] if line.startswith('*I')}
        own = pins | {block_net.token}
        for section in NET_SECTIONS[1:]:
            for line in block_net.sections[section]:
                fields = copy.element(line, section)
                if section == '*CAP' and len(fields) == 3 and fields[1] == pin:
                    ground[pin] = add_values(ground.get(pin, '0'), fields[2])
                    continue
                # OpenSTA keeps a coupling cap only on a node whose own net is the
                # *D_NET's net, and a pin inside the block sits on the block's net, so
                # such a cap would be lost. Ground it on this net's nodes instead, as
                # OpenSTA does at the default coupling factor of 1.
                if section == '*CAP' and len(fields) == 4:
                    nodes = line.split()[1:3]
                    if nodes[0] in pins or nodes[1] in pins:
                        for node, field in zip(nodes, fields[1:3]):
                            if node in own or node.rpartition(delimiter)[0] in own or field == pin:
                                elements[section].append([field, fields[3]])
                        continue
                elements[section].append(fields[1:])
    out.write(f'*D_NET {net.token} {total}\n*CONN\n')
    out.write(''.join(line + '\n' for line in conn))
    for section in NET_SECTIONS[1:]:
        rows = elements[section]
        if section == '*CAP':
            rows = [[pin, value] for pin, value in ground.items()] + rows
        if rows:
            out.write(f'{section}\n')
            for number, fields in enumerate(rows, 1):
                out.write(f'{number} {" ".join(fields)}\n')
    out.write('*END\n\n')


def stitch(args, partial):
    start = time.time()
    top = Spef(args.top)
    block = Spef(args.block)
    for key in HEADER_KEYS:
        if top.settings[key] != block.settings[key]:
            raise StitchError(f'{key} is {top.settings[key]} in {args.top} and {block.settings[key]} '
                              f'in {args.block}; the stitcher does not convert')
    delimiter = top.delimiter
    design = block.settings.get('*DESIGN', '').strip('"')

    # block nets on ports
    port_nets = {}
    block_max = max((int(index[1:]) for index in block.names), default=0)
    for net in block.nets():
        ports = [line.split()[1] for line in net.sections['*CONN'] if line.startswith('*P')]
        if len(ports) > 1:
            block.fail(f'net {block.label(net.token)} joins ports {", ".join(ports)}; '
                       f'feedthroughs are not supported', net.line)
        if ports:
            name = unescape(block.names.get(ports[0], ports[0]))
            if name not in block.ports:
                block.fail(f'net {block.label(net.token)} names port {name}, which *PORTS does not list', net.line)
            net.ids = internal_ids(net, net.token, delimiter)
            port_nets[name] = net
    block.stream.close()

    # instances as the top names them
    instance_tokens = {}
    for index, name in top.names.items():
        if unescape(name) in args.instance:
            instance_tokens[index] = unescape(name)
    for name in args.instance:
        instance_tokens.setdefault(escape(name, top.divider), name)
    top_max = max((int(index[1:]) for index in top.names), default=0)
    by_name = {name: token for token, name in instance_tokens.items() if token[0] == '*'}

    try:
        out = open(partial, 'w', buffering=1 << 22)
    except OSError as error:
        raise StitchError(f'cannot write {partial}: {error.strerror}')
    out.writelines(top.header)
    out.write('\n*NAME_MAP\n')
    out.writelines(f'{index} {name}\n' for index, name in top.names.items())
    copies = {}
    for number, instance in enumerate(args.instance):
        base = top_max + number * block_max
        token = by_name.get(instance, escape(instance, top.divider))
        copies[instance] = Copy(block, instance, base, token)
        prefix = copies[instance].prefix
        out.writelines(f'*{int(index[1:]) + base} {prefix}{name}\n' for index, name in block.names.items())
    out.write('\n')
    out.writelines(top.power)
    if top.port_lines:
        out.write('*PORTS\n')
        out.writelines(top.port_lines)
    out.write('\n')

    # top nets, holding back those that reach a block pin
    held = []
    top_nets = 0
    for net in top.nets():
        top_nets += 1
        boundary = {}
        for line in net.sections['*CONN']:
            fields = line.split()
            if fields[0] != '*I':
                continue
            head, mark, port = fields[1].rpartition(delimiter)
            if head not in instance_tokens and '*D' in fields[3:-1] and fields[fields.index('*D') + 1] == design:
                top.fail(f'{fields[1]} is a pin of an instance of {design} that is not being stitched', net.line)
            if mark and head in instance_tokens:
                copy = copies[instance_tokens[head]]
                name = unescape(port)
                if name not in block.ports:
                    top.fail(f'net {top.label(net.token)} reaches {copy.instance}{delimiter}{name}, '
                             f'which is not a port of {args.block}', net.line)
                if name in copy.port_spelling:
                    top.fail(f'{copy.instance}{delimiter}{name} is on two top nets', net.line)
                copy.port_spelling[name] = port
                boundary[fields[1]] = (copy, name)
        if boundary:
            held.append((net, boundary))
        else:
            out.write(top.raw(net))
    top.stream.close()
    unused = [name for name, copy in copies.items() if not copy.port_spelling]
    if unused:
        raise StitchError(f'no top net in {args.top} reaches {", ".join(unused)}')

    # node numbers of each block half continue after the top half's
    stubs = 0
    joined = 0
    for net, boundary in held:
        offset = internal_ids(net, net.token, delimiter)
        for pin, (copy, port) in boundary.items():
            if port in port_nets:
                copy.joins[port_nets[port].token] = (net.token, offset)
                offset += port_nets[port].ids
                joined += 1
            elif block.ports[port][1] == 'I':
                copy.stubs.add(port)
                stubs += 1
            else:
                top.fail(f'net {top.label(net.token)} reaches {copy.instance}{delimiter}{port}, an output of '
                         f'the block with no net in {args.block}', net.line)
    unmatched = [f'{instance}{delimiter}{port}' for instance, copy in copies.items()
                 for port, block_net in port_nets.items() if block_net.token not in copy.joins]
    if unmatched:
        raise StitchError(f'{len(unmatched)} block ports have parasitics in {args.block} but no top net in '
                          f'{args.top}: {", ".join(unmatched[:10])}')
    for net, boundary in held:
        merge(top, net, boundary, port_nets, out)

    # every placement of the block
    block_nets = 0
    for instance in args.instance:
        copy = copies[instance]
        block = Spef(args.block)
        copy.block = block
        for net in block.nets():
            if net.token in copy.joins:
                continue
            copy.write(net, out)
            block_nets += 1
        block.stream.close()
    out.close()
    os.replace(partial, args.output)

    print(f'spef_stitch: {args.output}: {top_nets - len(held)} top nets, {block_nets} block nets in '
          f'{len(args.instance)} copies, {len(held)} nets joined at {joined} block pins, '
          f'{stubs} block input pins with no net inside, {time.time() - start:.0f} s')


def main():
    parser = argparse.ArgumentParser(description='stitch a block SPEF into its top SPEF once per instance')
    parser.add_argument('--top', required=True)
    parser.add_argument('--block', required=True)
    parser.add_argument('--instance', action='append', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # a failed run leaves no output behind, not even an old one
    partial = args.output + '.partial'
    try:
        stitch(args, partial)
    except StitchError as error:
        for path in (partial, args.output):
            if os.path.exists(path):
                os.remove(path)
        print(f'spef_stitch: FAIL {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
