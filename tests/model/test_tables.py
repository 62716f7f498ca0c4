# ============================================================================
# test_tables.py : copy list edits and key switch state
# ============================================================================
import unittest

from model.replicator import tables
from model.replicator.tables import CopyLists, KeyState


class CopyListTest(unittest.TestCase):
    def test_insert_order_and_counts(self):
        lists = CopyLists()
        for onu in (5, 3, 9):
            self.assertEqual(lists.insert(100, 2, onu), tables.LIST_OK)
        self.assertEqual(lists.onus(2, 100), [5, 3, 9])
        self.assertEqual(lists.counts(100), [0, 0, 3, 0])
        self.assertEqual(lists.pool_free(2), tables.NODES - 3)

    def test_status_codes(self):
        lists = CopyLists()
        self.assertEqual(lists.insert(1, 0, 7), tables.LIST_OK)
        self.assertEqual(lists.insert(1, 0, 7), tables.DUPLICATE)
        self.assertEqual(lists.delete(1, 0, 8), tables.NOT_FOUND)
        self.assertEqual(lists.insert(4096, 0, 1), tables.BAD_ARGUMENT)
        self.assertEqual(lists.insert(1, 4, 1), tables.BAD_ARGUMENT)
        self.assertEqual(lists.insert(1, 0, 256), tables.BAD_ARGUMENT)
        self.assertEqual(lists.delete(1, 0, 7), tables.LIST_OK)
        self.assertEqual(lists.onus(0, 1), [])

    def test_fanout_limit(self):
        lists = CopyLists()
        self.assertEqual(lists.fanout_limit, [10] * 4)
        for onu in range(10):
            self.assertEqual(lists.insert(3, 1, onu), tables.LIST_OK)
        self.assertEqual(lists.insert(3, 1, 10), tables.FANOUT_LIMIT)
        self.assertEqual(lists.insert(3, 2, 10), tables.LIST_OK)

    def test_limit_before_duplicate(self):
        # The bank checks the limit and the pool before its search, so a
        # present ONU in a full group is refused with FANOUT_LIMIT.
        lists = CopyLists()
        for onu in range(10):
            lists.insert(3, 1, onu)
        self.assertEqual(lists.insert(3, 1, 4), tables.FANOUT_LIMIT)

    def test_pool_empty(self):
        lists = CopyLists()
        for group in range(tables.NODES // 10):
            for onu in range(10):
                lists.insert(group, 0, onu)
        for onu in range(tables.NODES % 10):
            lists.insert(4000, 0, onu)
        self.assertEqual(lists.pool_free(0), 0)
        self.assertEqual(lists.insert(4001, 0, 0), tables.POOL_EMPTY)
        self.assertEqual(lists.clear(0, 0), tables.LIST_OK)
        self.assertEqual(lists.pool_free(0), 10)


class KeySwitchTest(unittest.TestCase):
    def test_slot_selection(self):
        state = KeyState()
        self.assertEqual(state.arm(101, newest_booked=100), tables.KEY_OK)
        self.assertEqual(state.slot(100), 0)
        self.assertEqual(state.slot(101), 1)
        self.assertEqual(state.slot(2**48 - 1), 1)
        state.retire()
        self.assertEqual((state.armed, state.current, state.slot(101)), (False, 1, 1))

    def test_refusals(self):
        state = KeyState()
        self.assertEqual(state.arm(100, newest_booked=100), tables.ARM_LATE)
        self.assertEqual(state.arm(101, newest_booked=100), tables.KEY_OK)
        self.assertEqual(state.arm(105, newest_booked=100), tables.ARM_BUSY)
        self.assertEqual(state.write_key(bytes(range(16))), tables.KEY_BUSY)

    def test_write_goes_to_the_other_slot(self):
        state = KeyState()
        key = bytes(range(16))
        self.assertEqual(state.write_key(key), tables.KEY_OK)
        self.assertEqual(state.keys, [bytes(16), key])


if __name__ == "__main__":
    unittest.main()
