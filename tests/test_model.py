"""Tests of the Hawkesbury-ERU reference model against the interface specification."""

import pytest

from model.eru_model import (
    CONFIG_ADDRESS, ERR_STATUS_ADDRESS, EREGS, STATUS_ADDRESS, TABLE_ADDRESS,
    Command, Descriptor, EregisterUnit, FaultClass, HResp, Opcode, Outcome,
    PortNotReady, RegisterState, Request, RequestOp, Response, Return,
    ReturnStatus, TableEntry, centrifuge, desc_command, element_index,
    ereg_of, fault_bit, local_index, memory_action, pack_table_copy, pack_tag,
    route, slice_of, translate, unpack_table_copy, unpack_tag,
)

ALL_ONES = (1 << 64) - 1
NODE_BASE = 0x40


# Helpers

def send(unit, port, opcode, ereg=0, **fields):
    return unit.command(port, Command(opcode, ereg=ereg, **fields).pack())


def store(unit, ereg, value, port=0):
    outcome = send(unit, port, Opcode.STORE, ereg, operand=value)
    assert outcome == Outcome()


def table_with(entries):
    table = [TableEntry()] * 32
    for index, entry in entries.items():
        table[index] = entry
    return table


@pytest.fixture
def unit():
    # Descriptors are zero after reset, so an index goes to node NODE_BASE at
    # offset equal to the index.
    model = EregisterUnit()
    assert model.ahb_write(TABLE_ADDRESS, TableEntry(True, NODE_BASE, 0x7FF).pack()) == HResp.OKAY
    return model


# Field packing

def test_command_fields_sit_at_their_bit_positions():
    word = Command(Opcode.GET, desc=5, ereg=0xABC, tag=0x2A, stride=-2,
                   operand=0x0123_4567_89AB_CDEF).pack()

    assert word >> 124 == Opcode.GET
    assert (word >> 121) & 0x7 == 5
    assert (word >> 109) & 0xFFF == 0xABC
    assert (word >> 103) & 0x3F == 0x2A
    assert (word >> 96) & 0x7F == 0
    assert (word >> 64) & 0xFFFF_FFFF == 0xFFFF_FFFE
    assert word & ALL_ONES == 0x0123_4567_89AB_CDEF


def test_command_unpack_sign_extends_stride_and_round_trips():
    command = Command(Opcode.VPUT, desc=1, ereg=0x808, tag=3, stride=-7,
                      operand=99)

    decoded = Command.unpack(command.pack())

    assert decoded == command
    assert decoded.stride == -7


def test_desc_base_is_bits_103_to_64_and_mask_is_operand():
    command = desc_command(6, mask=0xF0F0, base=0xFF_1234_5678)
    word = command.pack()

    assert (word >> 64) & ((1 << 40) - 1) == 0xFF_1234_5678
    assert word & ALL_ONES == 0xF0F0
    assert Command.unpack(word).base == 0xFF_1234_5678
    assert Command.unpack(word).mask == 0xF0F0


def test_request_fields_sit_at_their_bit_positions():
    request = Request(RequestOp.CAS, node=0xBEEF, offset=0xAB_CDEF_0123,
                      operand0=ALL_ONES, operand1=0x55, tag=0x81)
    data = request.pack()

    assert data >> 176 == 0xBEEF
    assert (data >> 136) & ((1 << 40) - 1) == 0xAB_CDEF_0123
    assert (data >> 72) & ALL_ONES == ALL_ONES
    assert (data >> 8) & ALL_ONES == 0x55
    assert data & 0xFF == 0x81
    assert Request.unpack(RequestOp.CAS, data) == request


def test_request_without_tag_cannot_be_packed():
    with pytest.raises(ValueError):
        Request(RequestOp.READ, node=0, offset=0).pack()


def test_response_fields_sit_at_their_bit_positions():
    word = Response(data=0x1122_3344_5566_7788, tag=0x85, status=3,
                    source=0x1234).pack()

    assert word >> 32 == 0x1122_3344_5566_7788
    assert (word >> 24) & 0xFF == 0x85
    assert (word >> 16) & 0xFF == 3
    assert word & 0xFFFF == 0x1234
    assert Response.unpack(word) == Response(0x1122_3344_5566_7788, 0x85, 3, 0x1234)


def test_return_word_is_status_tag_data():
    word = Return(port=2, status=ReturnStatus.ERROR, tag=0x3F, data=0).pack()

    assert word == (1 << 70) | (0x3F << 64)
    assert Return.unpack(word, port=2) == Return(2, 1, 0x3F, 0)


def test_tag_is_epoch_then_entry():
    assert pack_tag(1, 0x05) == 0x85
    assert unpack_tag(0x85) == (1, 5)


def test_table_entry_bits_and_upper_bits_ignored():
    entry = TableEntry(valid=True, node_base=0xFFFF, limit=0x7FF)

    assert entry.pack() == 0x0FFF_FFFF
    assert TableEntry.unpack(0xF000_0000 | entry.pack()) == entry
    assert TableEntry.unpack(1 << 27) == TableEntry(True, 0, 0)


def test_table_copy_word_fields():
    entry = TableEntry(True, 0x1234, 0x56)
    word = pack_table_copy(1, 17, entry)

    assert word >> 124 == 15
    assert (word >> 123) & 1 == 1
    assert (word >> 32) & 0x1F == 17
    assert unpack_table_copy(word) == (1, 17, entry)


def test_packing_rejects_fields_too_wide():
    with pytest.raises(ValueError):
        Command(Opcode.LOAD, ereg=EREGS).pack()
    with pytest.raises(ValueError):
        Return(port=0, status=4, tag=0, data=0).pack()


# Centrifuge and translation

def test_centrifuge_worked_example_of_the_specification():
    placed = centrifuge(0x0000_0000_0001_2345, 0x0000_0000_0000_0F00, 0)

    assert placed.vnode == 0x3
    assert placed.offset == 0x1245


def test_centrifuge_lowest_mask_bit_becomes_vnode_bit_0():
    mask = (1 << 63) | (1 << 40) | (1 << 2)
    index = (1 << 63) | (1 << 2) | 0b11

    placed = centrifuge(index, mask, 0)

    assert placed.vnode == 0b101
    assert placed.offset == 0b11


def test_centrifuge_address_is_offset_plus_base():
    placed = centrifuge(0x12345, 0xF00, 0x10_0000_0000)

    assert placed.address == 0x10_0000_1245
    assert not placed.range_fault


def test_centrifuge_range_fault_from_2_pow_40():
    below = centrifuge(0x10, 0, (1 << 40) - 0x11)
    at = centrifuge(0x11, 0, (1 << 40) - 0x11)

    assert below.address == (1 << 40) - 1 and not below.range_fault
    assert at.address == 1 << 40 and at.range_fault


def test_centrifuge_range_fault_from_offset_bits_above_39():
    # Offset bits 40 and up must reach the range check, not be cut off.
    placed = centrifuge(1 << 50, 0xF, 0)

    assert placed.range_fault


def test_centrifuge_refuses_mask_with_more_than_16_ones():
    with pytest.raises(ValueError):
        centrifuge(0, (1 << 17) - 1, 0)


def test_translation_entry_is_chosen_by_vnode_15_11():
    table = table_with({0b10110: TableEntry(True, 0x300, 0x7FF)})

    assert translate((0b10110 << 11) | 0x25, table) == 0x325
    assert translate(0x25, table) is None


def test_translation_fault_on_invalid_entry():
    table = table_with({0: TableEntry(False, 0x300, 0x7FF)})

    assert route(0x10, Descriptor(), table).fault == FaultClass.TRANSLATION


def test_translation_fault_above_limit_only():
    table = table_with({0: TableEntry(True, 0x300, 0x5)})
    descriptor = Descriptor(mask=0xF00)

    assert route(0x500, descriptor, table).node == 0x305
    assert route(0x600, descriptor, table).fault == FaultClass.TRANSLATION


def test_translation_node_wraps_modulo_2_16():
    table = table_with({0: TableEntry(True, 0xFFFE, 0x7FF)})

    assert translate(0x5, table) == 0x3


def test_route_offset_is_address_after_base():
    table = table_with({0: TableEntry(True, 0x20, 0xF)})

    target = route(0x12345, Descriptor(mask=0xF00, base=0x1000), table)

    assert (target.node, target.offset, target.fault) == (0x23, 0x2245, None)


def test_range_fault_reported_ahead_of_translation_fault():
    table = table_with({})

    assert route(1 << 40, Descriptor(), table).fault == FaultClass.ADDRESS_RANGE


def test_vector_element_index_wraps_modulo_2_64_with_signed_stride():
    assert element_index(0x10, -3, 0) == 0x10
    assert element_index(0x10, -3, 6) == ALL_ONES - 1
    assert element_index(0x10, 0xFFFF_FFFD, 7) == ALL_ONES - 4
    assert element_index(ALL_ONES, 1, 1) == 0


# Register interleaving

def test_register_lives_in_slice_e_5_3_at_local_e_11_6_and_e_2_0():
    assert slice_of(0b101010_011_110) == 0b011
    assert local_index(0b101010_011_110) == 0b101010_110

    seen = set()
    for ereg in range(EREGS):
        assert ereg_of(slice_of(ereg), local_index(ereg)) == ereg
        seen.add((slice_of(ereg), local_index(ereg)))
    assert len(seen) == EREGS


def test_successive_blocks_of_eight_go_to_successive_slices():
    assert [slice_of(block * 8) for block in range(10)] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
    assert {slice_of(0x1C8 + k) for k in range(8)} == {1}
    assert slice_of(0x1C9) == slice_of(0x1C9 ^ 1)


def test_waiting_command_holds_up_its_own_slice_only(unit):
    send(unit, 0, Opcode.GET, 0, operand=0x100)

    send(unit, 0, Opcode.STORE, 0, operand=1)
    held_same_slice = send(unit, 1, Opcode.STORE, 64, operand=2)
    other_slice = send(unit, 1, Opcode.LOAD, 8, tag=4)

    assert held_same_slice == Outcome()
    assert unit.register(64).data == 0
    assert other_slice.returns == [Return(1, ReturnStatus.GOOD, 4, 0)]
    assert len(unit.waiting_commands(0)) == 2

    unit.respond(0, data=7)
    assert unit.register(0).data == 1
    assert unit.register(64).data == 2


# Opcodes

def test_load_of_full_register_returns_data_and_tag_on_its_port(unit):
    store(unit, 0x123, 0xDEAD_BEEF)

    outcome = send(unit, 3, Opcode.LOAD, 0x123, tag=0x15)

    assert outcome.returns == [Return(3, ReturnStatus.GOOD, 0x15, 0xDEAD_BEEF)]
    assert outcome.requests == []


def test_store_writes_operand_marks_full_and_clears_error(unit):
    send(unit, 0, Opcode.GET, 5, operand=1 << 40)
    assert unit.register(5).error

    store(unit, 5, ALL_ONES)

    assert unit.register(5) == RegisterState(ALL_ONES, True, False)


def test_get_empties_register_and_sends_read_of_centrifuged_index(unit):
    outcome = send(unit, 0, Opcode.GET, 0x7, operand=0x1234)

    assert outcome.requests == [Request(RequestOp.READ, NODE_BASE, 0x1234, 0, 0)]
    assert outcome.requests[0].ereg == 0x7
    assert not unit.register(0x7).full
    assert unit.outstanding(0x7).request is outcome.requests[0]


def test_get_uses_the_named_descriptor(unit):
    unit.ahb_write(TABLE_ADDRESS, TableEntry(True, 0x20, 0xF).pack())
    unit.command(0, desc_command(1, mask=0xF00, base=0x1000).pack())

    outcome = send(unit, 0, Opcode.GET, 0, desc=1, operand=0x12345)
    default = send(unit, 0, Opcode.GET, 1, desc=0, operand=0x12345)

    assert outcome.requests == [Request(RequestOp.READ, 0x23, 0x2245, 0, 0)]
    assert default.requests == [Request(RequestOp.READ, 0x20, 0x12345, 0, 0)]


def test_put_sends_write_of_register_value(unit):
    store(unit, 9, 0xCAFE)

    outcome = send(unit, 0, Opcode.PUT, 9, operand=0x40)

    assert outcome.requests == [Request(RequestOp.WRITE, NODE_BASE, 0x40, 0xCAFE, 0)]
    assert not unit.register(9).full


@pytest.mark.parametrize("opcode, op", [(Opcode.FADD, RequestOp.FADD),
                                        (Opcode.SWAP, RequestOp.SWAP)])
def test_fadd_and_swap_send_register_value_and_fill_old_word(unit, opcode, op):
    store(unit, 17, 5)
    outcome = send(unit, 0, opcode, 17, operand=0x80)
    request = outcome.requests[0]
    assert request == Request(op, NODE_BASE, 0x80, 5, 0)

    memory, old = memory_action(request.op, 100, request.operand0)
    unit.respond(17, data=old)

    assert memory == (105 if opcode == Opcode.FADD else 5)
    assert unit.register(17) == RegisterState(100, True, False)


def test_cas_compares_ereg_and_writes_ereg_xor_1(unit):
    store(unit, 0x22, 11)
    store(unit, 0x23, 12)

    outcome = send(unit, 0, Opcode.CAS, 0x22, operand=0x90)

    assert outcome.requests == [Request(RequestOp.CAS, NODE_BASE, 0x90, 11, 12)]
    assert not unit.register(0x22).full
    assert unit.register(0x23) == RegisterState(12, True, False)
    assert memory_action(RequestOp.CAS, 11, 11, 12) == (12, 11)
    assert memory_action(RequestOp.CAS, 10, 11, 12) == (10, 10)

    unit.respond(0x22, data=11)
    assert unit.register(0x22) == RegisterState(11, True, False)


def test_cas_on_odd_register_uses_even_partner(unit):
    store(unit, 0x22, 11)
    store(unit, 0x23, 12)

    outcome = send(unit, 0, Opcode.CAS, 0x23, operand=0x90)

    assert outcome.requests == [Request(RequestOp.CAS, NODE_BASE, 0x90, 12, 11)]


def test_cas_waits_until_partner_register_is_full(unit):
    store(unit, 0x22, 11)
    send(unit, 0, Opcode.GET, 0x23, operand=0x10)

    held = send(unit, 0, Opcode.CAS, 0x22, operand=0x90)
    assert held == Outcome()

    released = unit.respond(0x23, data=44)
    assert released.requests == [Request(RequestOp.CAS, NODE_BASE, 0x90, 11, 44)]


def test_vget_sends_eight_reads_at_strided_indices(unit):
    outcome = send(unit, 0, Opcode.VGET, 0x48, operand=0x100, stride=0x10)

    assert [r.offset for r in outcome.requests] == [0x100 + 0x10 * k for k in range(8)]
    assert [r.ereg for r in outcome.requests] == list(range(0x48, 0x50))
    assert all(r.op == RequestOp.READ for r in outcome.requests)
    assert not any(unit.register(0x48 + k).full for k in range(8))


def test_vget_negative_stride_element_addresses(unit):
    outcome = send(unit, 0, Opcode.VGET, 0x10, operand=0x100, stride=-0x18)

    assert [r.offset for r in outcome.requests] == [0x100 - 0x18 * k for k in range(8)]


def test_vget_elements_below_zero_wrap_and_take_range_fault(unit):
    outcome = send(unit, 0, Opcode.VGET, 0x10, operand=0x10, stride=-3)

    assert [r.offset for r in outcome.requests] == [0x10, 0xD, 0xA, 0x7, 0x4, 0x1]
    assert unit.register(0x16) == RegisterState(0, True, True)
    assert unit.register(0x17) == RegisterState(0, True, True)
    assert unit.err_status == fault_bit(2, FaultClass.ADDRESS_RANGE)


def test_vput_negative_stride_sends_each_register_value(unit):
    for k in range(8):
        store(unit, 0x38 + k, 0x100 + k)

    outcome = send(unit, 0, Opcode.VPUT, 0x38, operand=0x8000, stride=-0x100)

    assert outcome.requests == [
        Request(RequestOp.WRITE, NODE_BASE, 0x8000 - 0x100 * k, 0x100 + k, 0)
        for k in range(8)]


def test_vector_waits_until_all_eight_registers_are_full(unit):
    send(unit, 0, Opcode.GET, 0x0F, operand=0x10)

    held = send(unit, 0, Opcode.VGET, 0x08, operand=0x100, stride=1)
    assert held == Outcome()

    released = unit.respond(0x0F, data=3)
    assert len(released.requests) == 8


@pytest.mark.parametrize("opcode", [Opcode.VGET, Opcode.VPUT])
def test_vector_with_unaligned_ereg_is_bad_command(unit, opcode):
    outcome = send(unit, 0, opcode, 0x4B, operand=0x100, stride=1)

    assert outcome == Outcome()
    assert all(unit.register(0x48 + k).full for k in range(16))
    assert unit.err_status == fault_bit(1, FaultClass.BAD_COMMAND)


def test_desc_writes_descriptor_in_every_slice(unit):
    unit.command(2, desc_command(4, mask=0xFF00, base=0x12_0000_0000).pack())

    assert all(unit.descriptor(s, 4) == Descriptor(0xFF00, 0x12_0000_0000)
               for s in range(8))
    assert unit.err_status == 0


def test_desc_with_16_mask_bits_is_accepted(unit):
    mask = 0xFFFF << 20

    unit.command(0, desc_command(3, mask=mask, base=0).pack())

    assert unit.descriptor(5, 3) == Descriptor(mask, 0)


def test_desc_with_17_mask_bits_is_bad_command_in_every_slice(unit):
    unit.command(0, desc_command(3, mask=0x1FFFF, base=0x40).pack())

    assert all(unit.descriptor(s, 3) == Descriptor() for s in range(8))
    assert unit.err_status == sum(fault_bit(s, FaultClass.BAD_COMMAND) for s in range(8))


@pytest.mark.parametrize("opcode", range(10, 16))
def test_opcodes_10_to_15_are_bad_commands_that_change_nothing(unit, opcode):
    store(unit, 0x1D, 77)

    outcome = send(unit, 1, opcode, 0x1D, operand=0x10, tag=1)

    assert outcome == Outcome()
    assert unit.register(0x1D) == RegisterState(77, True, False)
    assert unit.err_status == fault_bit(3, FaultClass.BAD_COMMAND)


def test_command_to_slice_number_beyond_slices_is_rejected():
    small = EregisterUnit(slices=5)

    load = send(small, 2, Opcode.LOAD, 0x30, tag=9)
    get = send(small, 2, Opcode.GET, 0x38, operand=0)

    assert load.returns == [Return(2, ReturnStatus.REJECTED, 9, 0)]
    assert get == Outcome()
    assert small.err_status == (fault_bit(6, FaultClass.BAD_COMMAND)
                                | fault_bit(7, FaultClass.BAD_COMMAND))
    assert small.ahb_read(CONFIG_ADDRESS) == (HResp.OKAY, 5)


# Faults

def test_translation_fault_sends_nothing_and_sets_error_bit(unit):
    store(unit, 0x19, 0x55)
    unit.command(0, desc_command(2, mask=0xFFFF_0000, base=0).pack())

    outcome = send(unit, 0, Opcode.PUT, 0x19, desc=2, operand=0x8000_0000)

    assert outcome == Outcome()
    assert unit.register(0x19) == RegisterState(0x55, True, True)
    assert unit.outstanding(0x19) is None
    assert unit.err_status == fault_bit(3, FaultClass.TRANSLATION)


def test_address_range_fault_sends_nothing_and_sets_error_bit(unit):
    store(unit, 0x3F, 0x66)

    outcome = send(unit, 0, Opcode.FADD, 0x3F, operand=1 << 40)

    assert outcome == Outcome()
    assert unit.register(0x3F) == RegisterState(0x66, True, True)
    assert unit.err_status == fault_bit(7, FaultClass.ADDRESS_RANGE)


# Fill rules

def test_get_response_fills_data_and_clears_error(unit):
    send(unit, 0, Opcode.GET, 4, operand=1 << 40)
    send(unit, 0, Opcode.GET, 4, operand=0x20)

    unit.respond(4, data=0x1234)

    assert unit.register(4) == RegisterState(0x1234, True, False)


def test_put_acknowledgement_leaves_data_unchanged(unit):
    store(unit, 4, 0xABCD)
    send(unit, 0, Opcode.PUT, 4, operand=0x20)

    unit.respond(4, data=0)

    assert unit.register(4) == RegisterState(0xABCD, True, False)


def test_put_acknowledgement_clears_error_bit(unit):
    store(unit, 4, 0xABCD)
    send(unit, 0, Opcode.SWAP, 4, operand=0x20)
    unit.respond(4, status=3, data=0x1111)
    send(unit, 0, Opcode.PUT, 4, operand=0x28)

    unit.respond(4, data=0)

    assert unit.register(4) == RegisterState(0xABCD, True, False)
    assert send(unit, 1, Opcode.LOAD, 4, tag=5).returns == [
        Return(1, ReturnStatus.GOOD, 5, 0xABCD)]


def test_error_status_sets_error_bit_and_keeps_data(unit):
    store(unit, 4, 0x99)
    send(unit, 0, Opcode.SWAP, 4, operand=0x20)

    unit.respond(4, status=5, data=0x1111)

    assert unit.register(4) == RegisterState(0x99, True, True)
    assert unit.err_status == 0


def test_load_of_error_register_returns_status_1_data_0(unit):
    store(unit, 4, 0x99)
    send(unit, 0, Opcode.GET, 4, operand=0x20)
    unit.respond(4, status=1, data=0x1111)

    outcome = send(unit, 1, Opcode.LOAD, 4, tag=2)

    assert outcome.returns == [Return(1, ReturnStatus.ERROR, 2, 0)]


def test_tagged_response_fills_register(unit):
    request = send(unit, 0, Opcode.GET, 0x41, operand=0x20).requests[0]
    tag = unit.assign_entry(request, entry=0x33)

    outcome = unit.apply_response(0, Response(data=0x77, tag=tag).pack())

    assert tag == 0x33
    assert outcome == Outcome()
    assert unit.register(0x41) == RegisterState(0x77, True, False)


def test_response_to_free_entry_is_dropped_with_response_error(unit):
    request = send(unit, 0, Opcode.GET, 0x51, operand=0x20).requests[0]
    unit.assign_entry(request, entry=1)

    unit.apply_response(2, Response(data=0x77, tag=pack_tag(0, 2)))

    assert not unit.register(0x51).full
    assert unit.err_status == fault_bit(2, FaultClass.RESPONSE_ERROR)


def test_response_by_register_frees_its_entry(unit):
    request = send(unit, 0, Opcode.GET, 0x41, operand=0x20).requests[0]
    tag = unit.assign_entry(request, entry=3)

    unit.respond(0x41, data=1)
    unit.apply_response(0, Response(data=2, tag=tag))

    assert unit.register(0x41) == RegisterState(1, True, False)
    assert unit.err_status == fault_bit(0, FaultClass.RESPONSE_ERROR)


def test_home_memory_action_of_each_request_op():
    assert memory_action(RequestOp.READ, 7) == (7, 7)
    assert memory_action(RequestOp.WRITE, 7, 9) == (9, 0)
    assert memory_action(RequestOp.FADD, ALL_ONES, 2) == (1, ALL_ONES)
    assert memory_action(RequestOp.SWAP, 7, 9) == (9, 7)
    assert memory_action(RequestOp.CAS, 7, 7, 9) == (9, 7)


def test_assign_entry_refuses_an_entry_in_use(unit):
    first = send(unit, 0, Opcode.GET, 0, operand=0x20).requests[0]
    second = send(unit, 0, Opcode.GET, 1, operand=0x20).requests[0]
    unit.assign_entry(first, entry=7)

    with pytest.raises(ValueError):
        unit.assign_entry(second, entry=7)
    assert unit.assign_entry(second) == 0


# Waiting and ordering

def test_load_after_get_returns_the_fill_data(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    waiting = send(unit, 0, Opcode.LOAD, 0x60, tag=7)
    assert waiting == Outcome()

    outcome = unit.respond(0x60, data=0x4242)

    assert outcome.returns == [Return(0, ReturnStatus.GOOD, 7, 0x4242)]


def test_waiting_load_does_not_hold_up_later_commands(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    send(unit, 0, Opcode.LOAD, 0x60, tag=7)

    later = send(unit, 0, Opcode.GET, 0x61, operand=0x28)

    assert len(later.requests) == 1
    assert unit.waiting_commands(4) == []


def test_load_after_get_returns_error_status_of_the_fill(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    send(unit, 0, Opcode.LOAD, 0x60, tag=7)

    outcome = unit.respond(0x60, status=2, data=0x4242)

    assert outcome.returns == [Return(0, ReturnStatus.ERROR, 7, 0)]


def test_store_after_get_waits_for_fill_then_overwrites(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    held = send(unit, 0, Opcode.STORE, 0x60, operand=0x5555)
    assert held == Outcome()
    assert not unit.register(0x60).full

    unit.respond(0x60, data=0x4242)

    assert unit.register(0x60) == RegisterState(0x5555, True, False)


def test_load_after_put_returns_value_before_put(unit):
    store(unit, 0x60, 0x3333)
    send(unit, 0, Opcode.PUT, 0x60, operand=0x20)
    assert send(unit, 0, Opcode.LOAD, 0x60, tag=1) == Outcome()

    outcome = unit.respond(0x60, data=0)

    assert outcome.returns == [Return(0, ReturnStatus.GOOD, 1, 0x3333)]


def test_two_loads_of_empty_register_from_one_port_both_return(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    send(unit, 1, Opcode.LOAD, 0x60, tag=1)
    send(unit, 1, Opcode.LOAD, 0x60, tag=2)

    outcome = unit.respond(0x60, data=0x88)

    assert outcome.returns == [Return(1, ReturnStatus.GOOD, 1, 0x88),
                               Return(1, ReturnStatus.GOOD, 2, 0x88)]
    assert unit.waiting_readers(4) == []


def test_loads_of_one_empty_register_from_several_ports_each_return(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    for port in range(4):
        send(unit, port, Opcode.LOAD, 0x60, tag=10 + port)

    outcome = unit.respond(0x60, data=0x99)

    assert sorted(outcome.returns, key=lambda r: r.port) == [
        Return(port, ReturnStatus.GOOD, 10 + port, 0x99) for port in range(4)]


def test_each_load_returns_exactly_once(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    send(unit, 0, Opcode.LOAD, 0x60, tag=1)
    first = unit.respond(0x60, data=1)
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)

    second = unit.respond(0x60, data=2)

    assert len(first.returns) == 1
    assert second.returns == []


def test_register_has_one_operation_outstanding_so_second_get_waits(unit):
    first = send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    second = send(unit, 1, Opcode.GET, 0x60, operand=0x28)
    assert len(first.requests) == 1
    assert second == Outcome()

    released = unit.respond(0x60, data=1)

    assert [r.offset for r in released.requests] == [0x28]


def test_waiting_commands_of_a_slice_resume_in_order(unit):
    send(unit, 0, Opcode.GET, 0x60, operand=0x20)
    send(unit, 0, Opcode.LOAD, 0x60, tag=1)
    send(unit, 0, Opcode.STORE, 0x60, operand=0xAA)
    send(unit, 0, Opcode.LOAD, 0x60, tag=2)
    send(unit, 0, Opcode.PUT, 0x60, operand=0x30)
    send(unit, 0, Opcode.LOAD, 0x60, tag=3)

    filled = unit.respond(0x60, data=0x11)
    acknowledged = unit.respond(0x60, data=0)

    assert filled.returns == [Return(0, 0, 1, 0x11), Return(0, 0, 2, 0xAA)]
    assert filled.requests == [Request(RequestOp.WRITE, NODE_BASE, 0x30, 0xAA, 0)]
    assert acknowledged.returns == [Return(0, 0, 3, 0xAA)]


def test_full_waiting_reader_table_makes_a_load_hold_up_its_slice(unit):
    slice0 = [k for k in range(0x200) if slice_of(k) == 0][:17]
    for ereg in slice0:
        send(unit, 0, Opcode.GET, ereg, operand=0x20)
    for ereg in slice0[:16]:
        assert send(unit, 0, Opcode.LOAD, ereg, tag=1) == Outcome()

    assert send(unit, 1, Opcode.LOAD, slice0[16], tag=2) == Outcome()
    assert send(unit, 1, Opcode.STORE, 0x1C0, operand=5) == Outcome()
    assert send(unit, 1, Opcode.STORE, 0x008, operand=6) == Outcome()
    assert len(unit.waiting_commands(0)) == 2
    assert unit.register(0x1C0).data == 0
    assert unit.register(0x008).data == 6

    outcome = unit.respond(slice0[0], data=3)

    assert outcome.returns == [Return(0, 0, 1, 3)]
    assert unit.waiting_readers(0)[-1].ereg == slice0[16]
    assert unit.register(0x1C0).data == 5


def test_desc_takes_effect_in_each_slice_in_command_order(unit):
    unit.ahb_write(TABLE_ADDRESS, TableEntry(True, 0x20, 0xF).pack())
    send(unit, 0, Opcode.GET, 0, operand=0x10)
    held = send(unit, 0, Opcode.GET, 0, desc=1, operand=0x123)
    unit.command(0, desc_command(1, mask=0xF00, base=0x1000).pack())

    other_slice = send(unit, 0, Opcode.GET, 8, desc=1, operand=0x123)
    assert held == Outcome()
    assert unit.descriptor(0, 1) == Descriptor()
    assert other_slice.requests == [Request(RequestOp.READ, 0x21, 0x1023, 0, 0)]

    released = unit.respond(0, data=0)
    later = send(unit, 0, Opcode.GET, 1, desc=1, operand=0x123)

    assert released.requests == [Request(RequestOp.READ, 0x20, 0x123, 0, 0)]
    assert later.requests == [Request(RequestOp.READ, 0x21, 0x1023, 0, 0)]


def test_table_write_applies_to_commands_taken_after_it(unit):
    before = send(unit, 0, Opcode.GET, 0, operand=0x10)
    unit.ahb_write(TABLE_ADDRESS, TableEntry(True, 0x700, 0x7FF).pack())
    after = send(unit, 0, Opcode.GET, 1, operand=0x10)

    assert before.requests[0].node == NODE_BASE
    assert after.requests[0].node == 0x700


# Resets

def test_core_reset_clears_registers_descriptors_and_error_bits(unit):
    unit.command(0, desc_command(2, mask=0xF0, base=0x10).pack())
    send(unit, 0, Opcode.GET, 0x302, operand=1 << 40)
    store(unit, 0x300, 0x1234)
    send(unit, 0, Opcode.GET, 0x301, operand=0x20)
    send(unit, 0, Opcode.LOAD, 0x301, tag=1)
    send(unit, 0, Opcode.STORE, 0x301, operand=1)
    assert unit.err_status != 0
    assert unit.descriptor(0, 2) == Descriptor(0xF0, 0x10)
    assert unit.waiting_readers(0) and unit.waiting_commands(0)

    unit.core_reset()

    assert all(unit.register(e) == RegisterState(0, True, False)
               for e in (0x300, 0x301, 0x302))
    assert unit.outstanding(0x301) is None
    assert all(unit.descriptor(s, d) == Descriptor()
               for s in range(8) for d in range(8))
    assert unit.waiting_readers(0) == [] and unit.waiting_commands(0) == []
    assert unit.err_status == 0
    assert unit.ahb_read(TABLE_ADDRESS) == (HResp.OKAY, TableEntry(True, NODE_BASE, 0x7FF).pack())


def test_core_reset_toggles_epoch_and_new_requests_carry_it(unit):
    assert unit.ahb_read(STATUS_ADDRESS) == (HResp.OKAY, 0)

    unit.core_reset()
    unit.end_drain_window()
    request = send(unit, 0, Opcode.GET, 0, operand=0x20).requests[0]

    assert unit.epoch == 1
    assert unit.ahb_read(STATUS_ADDRESS) == (HResp.OKAY, 1)
    assert unit.assign_entry(request, entry=4) == 0x84

    unit.core_reset()
    assert unit.epoch == 0


def test_ports_are_not_ready_in_core_reset_and_drain_window(unit):
    unit.assert_core_reset()
    assert unit.ahb_read(STATUS_ADDRESS) == (HResp.OKAY, 0b11)
    with pytest.raises(PortNotReady):
        send(unit, 0, Opcode.LOAD, 0)

    unit.release_core_reset()
    assert unit.ahb_read(STATUS_ADDRESS) == (HResp.OKAY, 0b11)
    with pytest.raises(PortNotReady):
        send(unit, 0, Opcode.LOAD, 0)

    unit.end_drain_window()
    assert unit.ahb_read(STATUS_ADDRESS) == (HResp.OKAY, 0b01)
    assert len(send(unit, 0, Opcode.LOAD, 0).returns) == 1


def test_stale_response_after_core_reset_is_dropped_silently_in_drain(unit):
    request = send(unit, 0, Opcode.GET, 0x40, operand=0x20).requests[0]
    tag = unit.assign_entry(request, entry=5)

    unit.core_reset()
    outcome = unit.apply_response(0, Response(data=0x77, tag=tag))

    assert outcome == Outcome()
    assert unit.register(0x40) == RegisterState(0, True, False)
    assert unit.err_status == 0


def test_stale_response_after_drain_window_sets_response_error(unit):
    old = send(unit, 0, Opcode.GET, 0x40, operand=0x20).requests[0]
    stale_tag = unit.assign_entry(old, entry=5)
    unit.core_reset()
    unit.end_drain_window()
    new = send(unit, 0, Opcode.GET, 0x40, operand=0x20).requests[0]
    new_tag = unit.assign_entry(new, entry=5)

    unit.apply_response(0, Response(data=0x77, tag=stale_tag))
    assert not unit.register(0x40).full
    assert unit.err_status == fault_bit(0, FaultClass.RESPONSE_ERROR)

    unit.apply_response(0, Response(data=0x88, tag=new_tag))
    assert unit.register(0x40) == RegisterState(0x88, True, False)


def test_table_write_pending_at_core_reset_ends_with_error(unit):
    before = unit.ahb_read(TABLE_ADDRESS + 12)
    unit.start_ahb_write(TABLE_ADDRESS + 12, TableEntry(True, 0x999, 3).pack())

    unit.assert_core_reset()
    unit.release_core_reset()

    assert unit.finish_ahb_write() == HResp.ERROR
    assert unit.ahb_read(TABLE_ADDRESS + 12) == before
    assert unit.slices[0].table[3] == TableEntry()


def test_writes_arriving_during_core_reset_end_with_error(unit):
    unit.assert_core_reset()

    table = unit.ahb_write(TABLE_ADDRESS + 4, TableEntry(True, 1, 1).pack())
    clear = unit.ahb_write(ERR_STATUS_ADDRESS, 0xFFFF_FFFF)

    assert (table, clear) == (HResp.ERROR, HResp.ERROR)
    assert unit.ahb_read(TABLE_ADDRESS + 4) == (HResp.OKAY, 0)


def test_fabric_reset_clears_table_and_epoch(unit):
    unit.core_reset()
    unit.end_drain_window()
    assert unit.epoch == 1

    unit.fabric_reset()

    assert unit.epoch == 0
    assert all(unit.ahb_read(TABLE_ADDRESS + 4 * i) == (HResp.OKAY, 0) for i in range(32))
    assert send(unit, 0, Opcode.GET, 0, operand=0x20) == Outcome()
    assert unit.err_status == fault_bit(0, FaultClass.TRANSLATION)


def test_fabric_reset_lets_operations_in_flight_complete(unit):
    store(unit, 0x80, 3)
    request = send(unit, 0, Opcode.GET, 0x80, operand=0x20).requests[0]
    tag = unit.assign_entry(request)
    send(unit, 0, Opcode.LOAD, 0x80, tag=6)

    unit.assert_fabric_reset()
    assert not unit.ports_ready
    outcome = unit.apply_response(0, Response(data=0x31, tag=tag))
    unit.release_fabric_reset()

    assert outcome.returns == [Return(0, ReturnStatus.GOOD, 6, 0x31)]
    assert unit.err_status == 0
    assert unit.ports_ready


def test_fabric_reset_abandons_pending_table_write(unit):
    unit.start_ahb_write(TABLE_ADDRESS + 8, TableEntry(True, 5, 5).pack())

    unit.assert_fabric_reset()
    unit.release_fabric_reset()

    assert unit.finish_ahb_write() is None
    assert unit.ahb_read(TABLE_ADDRESS + 8) == (HResp.OKAY, 0)
    assert unit.slices[2].table[2] == TableEntry()


def test_both_resets_clear_registers_and_table(unit):
    store(unit, 0x80, 3)

    unit.both_resets()
    unit.end_drain_window()

    assert unit.register(0x80) == RegisterState(0, True, False)
    assert unit.ahb_read(TABLE_ADDRESS) == (HResp.OKAY, 0)
    assert unit.epoch == 0


# AHB-Lite registers

def test_table_register_reads_back_with_bits_31_28_zero(unit):
    assert unit.ahb_write(TABLE_ADDRESS + 4 * 31, 0xFFFF_FFFF) == HResp.OKAY

    assert unit.ahb_read(TABLE_ADDRESS + 4 * 31) == (HResp.OKAY, 0x0FFF_FFFF)
    assert unit.slices[7].table[31] == TableEntry(True, 0xFFFF, 0x7FF)


def test_err_status_is_write_one_to_clear(unit):
    send(unit, 0, Opcode.GET, 0x00, operand=1 << 40)
    send(unit, 0, Opcode.GET, 0x08, operand=1 << 40)
    both = fault_bit(0, FaultClass.ADDRESS_RANGE) | fault_bit(1, FaultClass.ADDRESS_RANGE)
    assert unit.ahb_read(ERR_STATUS_ADDRESS) == (HResp.OKAY, both)

    assert unit.ahb_write(ERR_STATUS_ADDRESS, fault_bit(0, FaultClass.ADDRESS_RANGE)) == HResp.OKAY

    assert unit.ahb_read(ERR_STATUS_ADDRESS) == (HResp.OKAY, fault_bit(1, FaultClass.ADDRESS_RANGE))


def test_config_reads_slices(unit):
    assert unit.ahb_read(CONFIG_ADDRESS) == (HResp.OKAY, 8)


@pytest.mark.parametrize("address", [0x08C, 0x002, 0x081, 0x100, 0xFFC])
def test_ahb_error_for_unmapped_address(unit, address):
    assert unit.ahb_read(address) == (HResp.ERROR, 0)
    assert unit.ahb_write(address, 1) == HResp.ERROR


@pytest.mark.parametrize("size", [0, 1, 3])
def test_ahb_error_for_non_word_size(unit, size):
    assert unit.ahb_read(TABLE_ADDRESS, size) == (HResp.ERROR, 0)
    assert unit.ahb_write(TABLE_ADDRESS, 0, size) == HResp.ERROR
    assert unit.ahb_read(TABLE_ADDRESS) == (HResp.OKAY, TableEntry(True, NODE_BASE, 0x7FF).pack())


def test_writes_to_read_only_registers_get_error(unit):
    assert unit.ahb_write(STATUS_ADDRESS, 0xFFFF_FFFF) == HResp.ERROR
    assert unit.ahb_write(CONFIG_ADDRESS, 3) == HResp.ERROR
    assert unit.ahb_read(CONFIG_ADDRESS) == (HResp.OKAY, 8)
