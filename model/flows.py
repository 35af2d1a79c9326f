import frames as fr
import palmas_model as pm

RSS_KEY = bytes.fromhex("6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da3"
                        "8030f20c6a42b73bbeac01fa")

LOCAL_ADDRESSES = [fr.address("10.0.0.1"), fr.address("10.0.0.2"),
                   fr.address("2001:db8:0:1::10"), fr.address("192.168.50.1")]


def words(value, count):
    return [value >> 32 * i & pm.MASK32 for i in range(count)]


# settings

def set_key(case, key):
    data = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(10)]
    return case.command(pm.OP_SET_KEY, data=data, note="SET_KEY")


def set_local(case, index, addr, enable=True):
    data = words(fr.mapped(addr), 4) + [int(enable)]
    return case.command(pm.OP_SET_LOCAL, way=index, data=data,
                        note="SET_LOCAL %d %s%s" % (index, addr, "" if enable else " disabled"))


def set_config(case, reassembly=True, miss_queue=5, timeout=0):
    data = [miss_queue << 8 | int(reassembly), timeout]
    return case.command(pm.OP_SET_CONFIG, data=data,
                        note="SET_CONFIG reassembly %d miss queue %d timeout %d"
                        % (reassembly, miss_queue, timeout))


def setup(case, key=RSS_KEY, locals_=LOCAL_ADDRESSES, reassembly=True, miss_queue=5,
          timeout=0):
    case.poll_ready()
    set_key(case, key)
    for index, addr in enumerate(locals_):
        set_local(case, index, addr)
    set_config(case, reassembly, miss_queue, timeout)


# flows

class Flow:
    """A table entry and the packets that reach it."""

    def __init__(self, remote, local_index, remote_port, local_port, protocol=fr.PROTO_TCP,
                 listening=False, queue=1, tag=0, rcv_next=0, credit=0xFFFFF, no_seq=False,
                 local=None):
        self.remote = fr.address(remote) if isinstance(remote, str) else remote
        self.local_index = local_index
        self.local = local or LOCAL_ADDRESSES[local_index]
        self.remote_port = remote_port
        self.local_port = local_port
        self.protocol = protocol
        self.listening = listening
        self.queue = queue
        self.tag = tag
        self.rcv_next = rcv_next
        self.credit = credit
        self.no_seq = no_seq
        self.bucket = None
        self.way = None
        self.ident = 0x100 + tag
        assert self.remote is None or self.remote.version == self.local.version

    def key(self):
        return pm.key_word(self.protocol, self.local_index, self.local_port,
                           0 if self.listening else self.remote_port, self.tag,
                           self.listening)

    def context(self):
        return pm.context_word(self.rcv_next, self.credit, self.queue, self.no_seq)

    def address_word(self):
        return 0 if self.listening else fr.mapped(self.remote)

    def home_bucket(self, model):
        if self.listening:
            return model.listening_hash(self.protocol, self.local_index, self.local_port) & 0xFF
        return model.established_hash(fr.mapped(self.remote), fr.mapped(self.local),
                                      self.remote_port, self.local_port) & 0xFF

    def entry(self, model):
        return model.table[self.bucket][self.way]

    def next_sequence(self, model):
        return self.entry(model).context >> 32

    def credit_left(self, model):
        return self.entry(model).context >> 12 & 0xFFFFF

    # packets

    def segment_frame(self, model=None, payload=b"", seq=None, flags=fr.TCP_ACK, remote=None,
                      remote_port=None, **options):
        remote = remote or self.remote
        remote_port = self.remote_port if remote_port is None else remote_port
        if self.protocol == fr.PROTO_TCP:
            if seq is None:
                seq = self.next_sequence(model) if model and self.bucket is not None else 1
            return fr.tcp_frame(remote, self.local, remote_port, self.local_port, seq, payload,
                                flags, **options)
        return fr.udp_frame(remote, self.local, remote_port, self.local_port, payload,
                            **options)

    def datagram(self, model, payload, seq=None, flags=fr.TCP_ACK, bad_l4=False):
        if seq is None and self.protocol == fr.PROTO_TCP:
            seq = self.next_sequence(model) if self.bucket is not None else 1
        return fr.datagram(self.remote, self.local, self.protocol, self.remote_port,
                           self.local_port, payload, seq or 0, flags, bad_l4)

    def fragments(self, segment, pieces, ident=None, vlan=None):
        return fr.fragment(self.remote, self.local, self.protocol, segment,
                           self.ident if ident is None else ident, pieces, vlan)


def install(case, flow, way=None, bucket=None, expect=0, fence=True):
    model = case.model
    if bucket is None:
        bucket = flow.home_bucket(model)
    if way is None:
        way = next(w for w in range(pm.WAYS) if not model.table[bucket][w].valid)
    data = words(flow.address_word(), 4) + words(flow.key(), 2) + words(flow.context(), 2)
    result = case.command(pm.OP_INSTALL, way, bucket, data, fence=fence,
                          note="INSTALL %s flow tag %d at bucket %d way %d"
                          % ("listening" if flow.listening else "established", flow.tag,
                             bucket, way))
    if expect == 0:
        assert result == 1, result
        flow.bucket, flow.way = bucket, way
    else:
        assert result == 3 | expect << 2, (result, expect)
    return result


def remove(case, flow, fence=True):
    case.command(pm.OP_REMOVE, flow.way, flow.bucket, fence=fence,
                 note="REMOVE flow tag %d" % flow.tag)


def credit(case, flow, amount, fence=True, check=True):
    case.command(pm.OP_CREDIT, flow.way, flow.bucket, [amount], fence=fence, check=check,
                 note="CREDIT flow tag %d += %d" % (flow.tag, amount))


def read_entry(case, bucket, way, fence=True, masks=None):
    """READ command, then every RESULT register compared with the model."""
    case.command(pm.OP_READ, way, bucket, fence=fence,
                 note="READ bucket %d way %d" % (bucket, way))
    for index in range(8):
        mask = masks[index] if masks else pm.MASK32
        case.read(pm.REG_RESULT + 4 * index, mask)


def read_flow(case, flow, fence=True):
    read_entry(case, flow.bucket, flow.way, fence)


def read_busy_flow(case, flow):
    """READ of an entry that packets update meanwhile: rcv_next and credit are not compared."""
    read_entry(case, flow.bucket, flow.way, fence=False,
               masks=[pm.MASK32] * 6 + [0xFFF, 0])


def read_counters(case):
    for index in range(16):
        case.read(pm.REG_COUNTERS + 4 * index, note="counters" if index == 0 else "")
