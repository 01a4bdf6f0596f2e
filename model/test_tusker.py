import unittest

from model.caliper import Caliper, POLARITY_RISING
from model.frame import FrameParams
from model.tusker import (ADDR_CALIPER_BASE, ADDR_CONFIG, ADDR_ID, ADDR_STATUS, ADDR_TUKEY_C,
                          Engine, REVISION, STATUS_BUSY, STATUS_OK, STATUS_REFUSED)


def legal_words(length: int = 64) -> tuple[int, int]:
    return Caliper(64 * 300, 64 * 300, 64, 0, length, 8, POLARITY_RISING).words()


class Registers(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(calipers=16)

    def test_identity_and_read_only(self):
        self.assertEqual(self.engine.read(ADDR_ID), (0x7C6E0010, STATUS_OK))
        self.assertEqual(self.engine.write(ADDR_ID, 1), STATUS_REFUSED)
        self.assertEqual(self.engine.write(ADDR_ID, 0), STATUS_REFUSED)
        self.assertEqual(self.engine.read(ADDR_ID), (0x7C6E0010, STATUS_OK))

    def test_revision(self):
        self.assertEqual(REVISION, 0x40)
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40000000, STATUS_OK))
        self.assertEqual(self.engine.write(ADDR_STATUS, 0xFFFFFFFF), STATUS_OK)
        self.assertEqual(self.engine.write(ADDR_STATUS, 0), STATUS_OK)
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40000000, STATUS_OK))

    def test_masks(self):
        self.engine.write(ADDR_CONFIG, 0xFFFFFFFF)
        self.assertEqual(self.engine.read(ADDR_CONFIG), (0x3F31, STATUS_OK))
        self.engine.write(ADDR_TUKEY_C, 0xFFFFFFFF)
        self.assertEqual(self.engine.read(ADDR_TUKEY_C), (0xFFFF, STATUS_OK))
        self.engine.write(0x009, 0xFFFFFFFF)
        self.assertEqual(self.engine.read(0x009), (0xFFFFFF, STATUS_OK))

    def test_unmapped(self):
        for address in (0x00A, 0x00F, 0x010, 0x0FF, ADDR_CALIPER_BASE + 32, 0x3FF):
            self.assertEqual(self.engine.read(address), (0, STATUS_REFUSED))
            self.assertEqual(self.engine.write(address, 5), STATUS_REFUSED)

    def test_entry_validity(self):
        word0, word1 = legal_words()
        self.engine.write(ADDR_CONFIG, 1 << 8)
        self.engine.write(ADDR_CALIPER_BASE, word0)
        self.assertEqual(self.engine.write(ADDR_CALIPER_BASE + 1, word1), STATUS_OK)
        self.assertEqual(self.engine.read(ADDR_STATUS)[0] & 2, 2)

        # word 0 clears valid, an illegal word 1 keeps the old word 1 and stays invalid
        short0, short1 = legal_words(length=4)
        self.engine.write(ADDR_CALIPER_BASE, short0)
        self.assertEqual(self.engine.read(ADDR_STATUS)[0] & 2, 0)
        self.assertEqual(self.engine.write(ADDR_CALIPER_BASE + 1, short1 ^ 1), STATUS_REFUSED)
        self.assertEqual(self.engine.read(ADDR_CALIPER_BASE + 1), (word1, STATUS_OK))

        # an illegal word 1 also invalidates an entry that was valid
        self.engine.write(ADDR_CALIPER_BASE, word0)
        self.engine.write(ADDR_CALIPER_BASE + 1, word1)
        self.engine.write(ADDR_CALIPER_BASE + 1, word1 | 3 << 30)
        self.assertEqual(self.engine.read(ADDR_STATUS)[0] & 2, 0)

    def test_busy(self):
        self.engine.busy = True
        self.assertEqual(self.engine.write(0x3FF, 1), STATUS_BUSY)
        self.assertEqual(self.engine.read(ADDR_STATUS)[0] & 5, 5)

    def test_refused_write_clear(self):
        word0, word1 = legal_words()
        self.engine.write(ADDR_CONFIG, 1 << 8)
        self.engine.write(ADDR_CALIPER_BASE, word0)
        self.engine.write(ADDR_CALIPER_BASE + 1, word1)
        self.engine.last_flags = 0x2D

        # a STATUS write while busy is refused and sets the flag, whatever its bit 2
        self.engine.busy = True
        self.assertEqual(self.engine.write(ADDR_STATUS, 1 << 2), STATUS_BUSY)
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40002D07, STATUS_OK))
        self.engine.busy = False
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40002D06, STATUS_OK))

        # bit 2 at 0 changes nothing, bit 2 at 1 clears the flag and only the flag
        self.assertEqual(self.engine.write(ADDR_STATUS, 0xFFFFFFFB), STATUS_OK)
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40002D06, STATUS_OK))
        self.assertEqual(self.engine.write(ADDR_STATUS, 1 << 2), STATUS_OK)
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40002D02, STATUS_OK))
        self.assertEqual(self.engine.write(ADDR_STATUS, 0xFFFFFFFF), STATUS_OK)
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40002D02, STATUS_OK))
        self.assertEqual(self.engine.read(ADDR_CONFIG), (1 << 8, STATUS_OK))

    def test_reset_clears_refused(self):
        self.engine.busy = True
        self.engine.write(ADDR_TUKEY_C, 1)
        self.engine.reset()
        self.assertEqual(self.engine.read(ADDR_STATUS), (0x40000000, STATUS_OK))


class Commands(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(calipers=16)
        self.engine.load_frame(FrameParams().words())

    def test_bad_command(self):
        record = self.engine.command(0x2000_00AB)
        self.assertEqual(record.words, [0xF0AB_0020])
        self.assertEqual(record.tile_requests, [])
        self.assertEqual(self.engine.read(ADDR_STATUS)[0] >> 8 & 0x3F, 0x20)

    def test_model_invalid(self):
        self.assertEqual(self.engine.command(0x1000_0007).words, [0xF007_0010])
        self.engine.write(ADDR_CONFIG, 17 << 8)
        self.assertEqual(self.engine.command(0x1000_0008).words, [0xF008_0010])


class EdgeReadout(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(calipers=16)

    def test_reset_and_refusals(self):
        self.assertEqual(self.engine.read(0x200), (0, STATUS_OK))
        self.assertEqual(self.engine.read(0x21F), (0, STATUS_OK))
        self.assertEqual(self.engine.read(0x220), (0, STATUS_REFUSED))
        self.assertEqual(self.engine.write(0x200, 1), STATUS_REFUSED)
        self.engine.busy = True
        self.assertEqual(self.engine.read(0x200), (0, STATUS_BUSY))

    def test_error_header_counts_no_run(self):
        self.engine.command(0x2000_0001)
        self.engine.command(0x1000_0002)
        self.assertEqual(self.engine.run_count, 0)

    def test_word_layout(self):
        self.engine.points[3] = (-5, 7, 1, 1)
        self.engine.points[4] = (9, 9, 0, 0)
        self.engine.run_count = 5
        self.assertEqual(self.engine.read(0x206), (0xD403FFFB, STATUS_OK))
        self.assertEqual(self.engine.read(0x207), (0x14000007, STATUS_OK))
        self.assertEqual(self.engine.read(0x208), (0x14000000, STATUS_OK))


if __name__ == "__main__":
    unittest.main()
