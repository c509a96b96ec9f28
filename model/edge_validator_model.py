import argparse
import sys

LINKS = 7
MAX_SPHERES = 128
MAX_SAMPLES = 32
GRID_SIZE = 32
GRID_BEATS = 2048
VOXEL = 256
GRID_CLAMP = (GRID_SIZE - 1) * VOXEL - 1     # 7935, the last point whose upper neighbour is inside
ONE = 16384                                  # 1.0 in Q2.14
NO_CLEARANCE = 0x7FFF

FREE = 0
COLLISION = 1
INVALID_COUNT = 2


# NUMBER FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return signed(value, 16)


def rnd14(value):
    return (value + 8192) >> 14


# SAMPLES

def sample_parameters(count):
    if count == 0:
        return []
    if count == 1:
        return [0]
    step = 65536 // (count - 1)
    return [i * step for i in range(count - 1)] + [65536]


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bisection_order(count):
    if count == 0:
        return []
    bits = (count - 1).bit_length()
    order = []
    for k in range(1 << bits):
        index = bit_reverse(k, bits)
        if index < count:
            order.append(index)
    return order


def interpolate_joint(start, end, parameter):
    difference = signed(end, 16) - signed(start, 16)
    return wrap16(signed(start, 16) + ((difference * parameter) >> 16))


def sample_angles(start_angles, end_angles, parameter):
    return [interpolate_joint(a, b, parameter) for a, b in zip(start_angles, end_angles)]


# SINE AND COSINE

def sine_cosine(table, angle):
    n = (((angle & 0xFFFF) + 32) >> 6) & 1023
    word = table[n & 255]
    sine = signed(word >> 16, 16)
    cosine = signed(word, 16)
    quadrant = n >> 8
    if quadrant == 0:
        return sine, cosine
    if quadrant == 1:
        return cosine, wrap16(-sine)
    if quadrant == 2:
        return wrap16(-sine), wrap16(-cosine)
    return wrap16(-cosine), sine


# CONFIGURATION

class Configuration:
    def __init__(self):
        self.registers = {}
        self.sine = [0] * 256
        self.spheres = [0] * MAX_SPHERES

    def write(self, address, data, strobe=0xF):
        address &= 0xFFF
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        if 0x400 <= address < 0x800:
            if strobe == 0xF:
                self.sine[(address - 0x400) >> 2] = data & 0xFFFFFFFF
            return
        if 0x800 <= address < 0xC00:
            index = (address - 0x800) >> 3
            shift = 32 if address & 4 else 0
            old = self.spheres[index]
            mask = byte_mask << shift
            self.spheres[index] = (old & ~mask) | ((data << shift) & mask)
            return
        if address in self.register_addresses():
            old = self.registers.get(address, 0)
            self.registers[address] = (old & ~byte_mask) | (data & byte_mask)

    @staticmethod
    def register_addresses():
        addresses = {0x000, 0x010, 0x014, 0x018, 0x020, 0x024, 0x028}
        for j in range(LINKS):
            addresses |= {0x040 + 16 * j, 0x044 + 16 * j, 0x048 + 16 * j}
        return addresses

    def field(self, address, low, width):
        return (self.registers.get(address, 0) >> low) & ((1 << width) - 1)

    def grid_origin(self):
        return [signed(self.field(0x010 + 4 * axis, 0, 16), 16) for axis in range(3)]

    def base(self):
        return [signed(self.field(0x020 + 4 * axis, 0, 16), 16) for axis in range(3)]

    def link_offset(self, link):
        return (signed(self.field(0x040 + 16 * link, 0, 16), 16),
                signed(self.field(0x040 + 16 * link, 16, 16), 16),
                signed(self.field(0x044 + 16 * link, 0, 16), 16))

    def twist(self, link):
        return self.field(0x044 + 16 * link, 16, 2)

    def link_spheres(self):
        return [self.field(0x048 + 16 * link, 0, 8) for link in range(LINKS)]

    def model_error(self):
        return sum(self.link_spheres()) > MAX_SPHERES

    def sphere(self, index):
        word = self.spheres[index]
        return (signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16), (word >> 48) & 0x7FFF)


# KINEMATICS

def link_frames(config, angles):
    rotation = [[ONE, 0, 0], [0, ONE, 0], [0, 0, ONE]]
    origin = config.base()
    frames = []
    for link in range(LINKS):
        sine, cosine = sine_cosine(config.sine, angles[link])

        turned = []
        for row in rotation:
            a = wrap16(rnd14(row[0] * cosine + row[1] * sine))
            b = wrap16(rnd14(row[1] * cosine - row[0] * sine))
            turned.append([a, b, row[2]])

        px, py, pz = config.link_offset(link)
        origin = [wrap16(origin[r] + rnd14(turned[r][0] * px + turned[r][1] * py + turned[r][2] * pz))
                  for r in range(3)]

        twist = config.twist(link)
        for row in turned:
            column1, column2 = row[1], row[2]
            if twist == 1:
                row[1], row[2] = column2, wrap16(-column1)
            elif twist == 2:
                row[1], row[2] = wrap16(-column1), wrap16(-column2)
            elif twist == 3:
                row[1], row[2] = wrap16(-column2), column1

        rotation = turned
        frames.append((rotation, origin))
    return frames


def place_sphere(frame, centre):
    rotation, origin = frame
    cx, cy, cz = centre
    return [wrap16(origin[r] + rnd14(rotation[r][0] * cx + rotation[r][1] * cy + rotation[r][2] * cz))
            for r in range(3)]


# GRID

class Grid:
    def __init__(self, distances=None):
        self.distances = bytearray(distances) if distances is not None else bytearray(GRID_SIZE ** 3)

    def voxel(self, x, y, z):
        return self.distances[(z * GRID_SIZE + y) * GRID_SIZE + x]

    def set_voxel(self, x, y, z, value):
        self.distances[(z * GRID_SIZE + y) * GRID_SIZE + x] = value

    @classmethod
    def from_beats(cls, beats):
        grid = cls()
        for beat, word in enumerate(beats):
            y = (beat >> 1) % GRID_SIZE
            z = beat >> 6
            for k in range(16):
                grid.set_voxel(16 * (beat % 2) + k, y, z, (word >> (8 * k)) & 0xFF)
        return grid

    def beats(self):
        words = []
        for beat in range(GRID_BEATS):
            y = (beat >> 1) % GRID_SIZE
            z = beat >> 6
            word = 0
            for k in range(16):
                word |= self.voxel(16 * (beat % 2) + k, y, z) << (8 * k)
            words.append(word)
        return words


def grid_split(coordinate, origin):
    offset = min(max(coordinate - origin, 0), GRID_CLAMP)
    return offset >> 8, offset & 255


def interpolated_distance(grid, index, fraction):
    ix, iy, iz = index
    fx, fy, fz = fraction

    def along_x(dy, dz):
        low = grid.voxel(ix, iy + dy, iz + dz)
        high = grid.voxel(ix + 1, iy + dy, iz + dz)
        return 256 * low + (high - low) * fx

    def along_y(dz):
        low = along_x(0, dz)
        high = along_x(1, dz)
        return (256 * low + (high - low) * fy) >> 8

    low = along_y(0)
    high = along_y(1)
    value = (256 * low + (high - low) * fz) >> 8
    return value >> 4


def sphere_clearance(grid, origin, world, radius):
    split = [grid_split(world[axis], origin[axis]) for axis in range(3)]
    index = [part[0] for part in split]
    fraction = [part[1] for part in split]
    return wrap16(interpolated_distance(grid, index, fraction) - radius)


def lookup_voxels(world, origin):
    return [grid_split(world[axis], origin[axis])[0] for axis in range(3)]


# RESULTS

class SampleResult:
    def __init__(self, collided, clearance):
        self.collided = collided
        self.clearance = clearance      # first negative clearance if collided, else the least


class EdgeResult:
    def __init__(self, edge_id, count):
        self.edge_id = edge_id
        self.count = count
        self.verdict = FREE
        self.sample = 0
        self.clearance = NO_CLEARANCE
        self.samples = []

    def collide_mask(self):
        mask = 0
        for index, sample in enumerate(self.samples):
            if sample.collided:
                mask |= 1 << index
        return mask

    def word(self):
        return (self.edge_id | self.verdict << 16 | self.sample << 24 | (self.clearance & 0xFFFF) << 32)


def sphere_links(config):
    links = []
    for link, count in enumerate(config.link_spheres()):
        links += [link] * count
    return links


def sphere_worlds(config, angles):
    frames = link_frames(config, angles)
    worlds = []
    for index, link in enumerate(sphere_links(config)):
        cx, cy, cz, radius = config.sphere(index)
        worlds.append((place_sphere(frames[link], (cx, cy, cz)), radius))
    return worlds


def check_sample(config, grid, angles):
    origin = config.grid_origin()
    least = NO_CLEARANCE
    for world, radius in sphere_worlds(config, angles):
        clearance = sphere_clearance(grid, origin, world, radius)
        if clearance < 0:
            return SampleResult(True, clearance)
        least = min(least, clearance)
    return SampleResult(False, least)


class Descriptor:
    def __init__(self, start, end, edge_id, count, reserved=0):
        self.start = list(start)
        self.end = list(end)
        self.edge_id = edge_id
        self.count = count
        self.reserved = reserved

    def word(self):
        word = 0
        for j in range(LINKS):
            word |= (self.start[j] & 0xFFFF) << (16 * j)
            word |= (self.end[j] & 0xFFFF) << (112 + 16 * j)
        word |= (self.edge_id & 0xFFFF) << 224
        word |= (self.count & 0x3F) << 240
        word |= (self.reserved & 0x3FF) << 246
        return word

    @classmethod
    def from_word(cls, word):
        start = [signed(word >> (16 * j), 16) for j in range(LINKS)]
        end = [signed(word >> (112 + 16 * j), 16) for j in range(LINKS)]
        return cls(start, end, (word >> 224) & 0xFFFF, (word >> 240) & 0x3F, (word >> 246) & 0x3FF)


def check_edge(config, grid, descriptor):
    result = EdgeResult(descriptor.edge_id, descriptor.count)
    if descriptor.count > MAX_SAMPLES:
        result.verdict = INVALID_COUNT
        result.clearance = 0
        return result

    for parameter in sample_parameters(descriptor.count):
        angles = sample_angles(descriptor.start, descriptor.end, parameter)
        result.samples.append(check_sample(config, grid, angles))

    for index in bisection_order(descriptor.count):
        if result.samples[index].collided:
            result.verdict = COLLISION
            result.sample = index
            result.clearance = result.samples[index].clearance
            return result

    for sample in result.samples:
        result.clearance = min(result.clearance, sample.clearance)
    return result


def bank_conflict(first, second, origin):
    # Bank bit of a voxel is bit 1 of its z; the two z-parity classes use voxels iz and iz + 1.
    first_z = lookup_voxels(first, origin)[2]
    second_z = lookup_voxels(second, origin)[2]
    for parity in range(2):
        first_voxel = first_z if first_z % 2 == parity else first_z + 1
        second_voxel = second_z if second_z % 2 == parity else second_z + 1
        if (first_voxel >> 1) & 1 == (second_voxel >> 1) & 1:
            return True
    return False


def sphere_pairs(config):
    pairs = []
    start = 0
    for count in config.link_spheres():
        for first in range(start, start + count, 2):
            pairs.append((first, first + 1) if first + 1 < start + count else (first,))
        start += count
    return pairs


# CASE FILES

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_configuration(sine_path, write_paths):
    config = Configuration()
    config.sine = read_hex(sine_path)
    for path in write_paths:
        for word in read_hex(path):
            config.write((word >> 32) & 0xFFF, word & 0xFFFFFFFF, (word >> 44) & 0xF)
    return config


def main():
    parser = argparse.ArgumentParser(description='Edge validator reference model: results of a case file.')
    parser.add_argument('edges', help='edge descriptor file (hex, one 256-bit descriptor a line)')
    parser.add_argument('--sine', default='tests/cases/sine.hex')
    parser.add_argument('--config', action='append', required=True,
                        help='configuration write file, applied in the order given')
    parser.add_argument('--grid', required=True)
    arguments = parser.parse_args()

    config = read_configuration(arguments.sine, arguments.config)
    grid = Grid.from_beats(read_hex(arguments.grid))
    if config.model_error():
        sys.exit('LINK_SPHERES add to more than 128: no edge starts')

    verdicts = {FREE: 'free', COLLISION: 'collision', INVALID_COUNT: 'invalid'}
    for index, word in enumerate(read_hex(arguments.edges)):
        result = check_edge(config, grid, Descriptor.from_word(word))
        colliding = [i for i, sample in enumerate(result.samples) if sample.collided]
        line = (f'{index:4d} id {result.edge_id:5d} N {result.count:2d} {verdicts[result.verdict]:9s} '
                f'sample {result.sample:2d} clearance {result.clearance:6d}')
        if colliding:
            line += ' colliding ' + ','.join(str(i) for i in colliding)
        print(line)


if __name__ == '__main__':
    main()
