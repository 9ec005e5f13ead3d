// ============================================================================
// gen_cases.c
// Directed case file generator for the testbench
// ============================================================================

#include "bms_model.h"

#include <stdio.h>
#include <stdlib.h>

// ============================================================================
// Pseudo-random source
// ============================================================================

// A private xorshift64* generator keeps the case file identical on every
// host and C library, which rand() does not.
static uint64_t random_state = 0x2545F4914F6CDD1Dull;

static uint32_t random_word(void)
{
  random_state ^= random_state >> 12;
  random_state ^= random_state << 25;
  random_state ^= random_state >> 27;
  return (uint32_t)((random_state * 0x2545F4914F6CDD1Dull) >> 32);
}

static unsigned random_below(unsigned limit)
{
  return random_word() % limit;
}

static int random_coordinate(void)
{
  return (int)(random_word() & 0xFFFFu) - 32768;
}

static int random_negative(void)
{
  return -1 - (int)random_below(32768u);
}

// ============================================================================
// Record output
// ============================================================================

static FILE    *output;
static unsigned record_count;

static void comment(const char *text)
{
  fprintf(output, "// %s\n", text);
}

static void emit(int ref_x, int ref_y, int tgt_x, int tgt_y,
                 unsigned width, unsigned height, int ssd, unsigned tag,
                 unsigned reserved, uint8_t ref_surface, uint8_t tgt_surface)
{
  bms_command  cmd;
  bms_command  decoded;
  bms_cmd_word word;
  bms_result   result;
  char         text[BMS_RECORD_HEX_DIGITS + 1];

  cmd.ref_x        = (uint16_t)ref_x;
  cmd.ref_y        = (uint16_t)ref_y;
  cmd.tgt_x        = (uint16_t)tgt_x;
  cmd.tgt_y        = (uint16_t)tgt_y;
  cmd.width        = width;
  cmd.height       = height;
  cmd.ssd          = ssd;
  cmd.tag          = (uint16_t)tag;
  cmd.reserved     = (uint16_t)reserved;
  cmd.format_error = reserved != 0;

  // Results come from the decoded word, so the encoder is checked as well.
  word = bms_encode(&cmd);
  bms_decode(&word, &decoded);
  bms_execute(&decoded, ref_surface, tgt_surface, &result);

  bms_format_record(&word, ref_surface, tgt_surface, &result, text);
  fprintf(output, "%s\n", text);
  record_count++;
}

static void emit_random_tag(int ref_x, int ref_y, int tgt_x, int tgt_y,
                            unsigned width, unsigned height, int ssd,
                            uint8_t ref_surface, uint8_t tgt_surface)
{
  emit(ref_x, ref_y, tgt_x, tgt_y, width, height, ssd,
       random_word() & 0xFFFFu, 0, ref_surface, tgt_surface);
}

// ============================================================================
// Sections
// ============================================================================

static void basic_cases(void)
{
  comment("basic: extreme surfaces, equal blocks, reset surfaces");
  emit(0, 0, 0, 0, 8, 1, 0, 0x0000u, 0, 0xFF, 0xFE);
  emit(0, 0, 0, 0, 8, 1, 1, 0xFFFFu, 0, 0xFF, 0xFE);
  emit(0, 0, 0, 0, 8, 1, 0, 0xAAAAu, 0, 0x00, 0x01);
  emit(0, 0, 0, 0, 8, 1, 1, 0x5555u, 0, 0x00, 0x01);
  emit(123, -45, 123, -45, 16, 16, 1, 0x8001u, 0, 0x07, 0x07);
  emit(100, 200, 100, 200, 8, 8, 0, 0x7FFEu, 0, 0x00, 0x01);
}

static void offset_cases(void)
{
  unsigned ref_offset;
  unsigned tgt_offset;

  comment("every reference and target offset");
  for (ref_offset = 0; ref_offset < 8; ref_offset++) {
    for (tgt_offset = 0; tgt_offset < 8; tgt_offset++) {
      unsigned index  = ref_offset * 8u + tgt_offset;
      int      ref_x  = 8 * ((int)random_below(2048u) - 1024) + (int)ref_offset;
      int      tgt_x  = 8 * ((int)random_below(2048u) - 1024) + (int)tgt_offset;
      unsigned width  = ((ref_offset + tgt_offset) & 1u) ? 16u : 8u;
      unsigned height = 1u + (index * 5u) % 16u;
      int      ssd    = (int)((index >> 1) & 1u);

      emit_random_tag(ref_x, random_coordinate(), tgt_x, random_coordinate(),
                      width, height, ssd, 0x00, 0x01);
    }
  }
}

static void size_cases(void)
{
  unsigned height;
  unsigned width;
  int      ssd;

  comment("every height, both widths, SAD and SSD");
  for (height = 1; height <= BMS_MAX_HEIGHT; height++) {
    for (width = 8; width <= 16; width += 8) {
      for (ssd = 0; ssd < 2; ssd++) {
        emit_random_tag(random_coordinate(), random_coordinate(),
                        random_coordinate(), random_coordinate(),
                        width, height, ssd, 0x21, 0x47);
      }
    }
  }
}

static void row_wrap_cases(void)
{
  static const int rows[] = { 32760, 32767, -8, -32768 };
  unsigned index;
  unsigned width;
  int      ssd;

  comment("rows that wrap past 32767 and through zero");
  for (index = 0; index < sizeof rows / sizeof rows[0]; index++) {
    for (width = 8; width <= 16; width += 8) {
      for (ssd = 0; ssd < 2; ssd++) {
        int x = random_coordinate();

        emit_random_tag(x, rows[index], x + 3 + (int)random_below(5u),
                        rows[index], width, 16, ssd, 0x21, 0x47);
      }
    }
  }

  emit_random_tag(5, 32760, -3, 32760, 8, 16, 1, 0x00, 0x01);
  emit_random_tag(17, 1000, 40, 32760, 16, 16, 0, 0x00, 0x01);
  emit_random_tag(-6, 32760, 9, -20, 16, 16, 1, 0x00, 0x01);
  emit_random_tag(0, 32767, 0, 32767, 8, 2, 0, 0x00, 0x01);
}

static void column_wrap_cases(void)
{
  static const int columns[] = { -4, 32764, -32768, 32767, -1, 32760, -32765,
                                 32752 };
  static const unsigned count = sizeof columns / sizeof columns[0];
  unsigned index;

  comment("columns near both ends of the range");
  for (index = 0; index < count; index++) {
    unsigned partner = (index + 3u) % count;

    emit_random_tag(columns[index], random_coordinate(),
                    columns[partner], random_coordinate(),
                    16, 1u + random_below(16u), (int)(index & 1u), 0x33, 0x34);
    emit_random_tag(columns[partner], random_coordinate(),
                    columns[index], random_coordinate(),
                    8, 1u + random_below(16u), (int)(~index & 1u), 0x33, 0x34);
    emit_random_tag(columns[index], 32760, columns[index], -32768,
                    16, 16, (int)(index & 1u), 0x33, 0x34);
  }
}

static void negative_cases(void)
{
  unsigned index;

  comment("negative coordinates");
  for (index = 0; index < 32; index++) {
    emit_random_tag(random_negative(), random_negative(),
                    random_negative(), random_negative(),
                    (index & 1u) ? 16u : 8u, 1u + random_below(16u),
                    (int)((index >> 1) & 1u), 0x00, 0x01);
  }
}

static void extreme_cases(void)
{
  comment("largest sums");
  emit(0, 0, 0, 0, 16, 16, 1, 0xFFFFu, 0, 0xFF, 0xFE);
  emit(-4, 32760, 32764, -32768, 16, 16, 1, 0x0001u, 0, 0xFE, 0xFF);
  emit(0, 0, 0, 0, 16, 16, 0, 0x8000u, 0, 0xFF, 0xFE);
  emit(-32768, -32768, 32767, 32767, 16, 16, 0, 0x4000u, 0, 0xFE, 0xFF);
  emit(7, 7, 1, 1, 16, 16, 1, 0x2000u, 0, 0xFF, 0xFF);
  emit(7, 7, 1, 1, 16, 16, 0, 0x1000u, 0, 0xFE, 0xFE);
}

static void format_error_cases(void)
{
  static const unsigned reserved[] = { 0x001u, 0x200u, 0x3FFu, 0x155u, 0x0AAu,
                                       0x010u };
  unsigned index;

  comment("format errors");
  for (index = 0; index < sizeof reserved / sizeof reserved[0]; index++) {
    emit(random_coordinate(), random_coordinate(), random_coordinate(),
         random_coordinate(), (index & 1u) ? 16u : 8u, 1u + random_below(16u),
         (int)((index >> 1) & 1u), random_word() & 0xFFFFu, reserved[index],
         0x00, 0x01);
  }
}

// A fixed reference with a target scanning around it, as in a motion search.
static void search(int ref_x, int ref_y, unsigned width, unsigned height,
                   int ssd, uint8_t ref_surface, uint8_t tgt_surface,
                   unsigned steps, int with_format_error)
{
  unsigned step;

  for (step = 0; step < steps; step++) {
    int dx = (int)(step % 5u) - 2;
    int dy = (int)((step / 5u) % 5u) - 2;

    if (with_format_error && step == steps / 2u)
      emit(ref_x, ref_y, ref_x, ref_y, width, height, ssd,
           random_word() & 0xFFFFu, 0x100u, ref_surface, tgt_surface);

    emit_random_tag(ref_x, ref_y, ref_x + dx, ref_y + dy, width, height, ssd,
                    ref_surface, tgt_surface);
  }
}

static void residency_cases(void)
{
  unsigned index;
  int      ref_a_x = 8 * 37 + 3;
  int      ref_b_x = -8 * 11 + 6;
  int      ref_c_x = 32764;

  comment("searches with a resident reference");
  search(8 * 40 + 5, 96, 8, 8, 0, 0x00, 0x01, 25, 1);
  search(-8 * 9 + 2, -300, 16, 16, 1, 0x00, 0x01, 12, 0);
  search(32764, 32760, 16, 16, 0, 0x12, 0x13, 10, 1);
  search(-32768, -32768, 8, 4, 1, 0x12, 0x13, 10, 0);

  comment("reference offsets within one footprint");
  for (index = 0; index < 8; index++)
    emit_random_tag(8 * 50 + (int)index, 77, random_coordinate(), 77, 8, 8,
                    (int)(index & 1u), 0x12, 0x13);

  comment("two and three alternating references");
  for (index = 0; index < 8; index++)
    emit_random_tag((index & 1u) ? ref_b_x : ref_a_x, 12,
                    300 + (int)index, 40, 8, 8, 0, 0x12, 0x13);
  for (index = 0; index < 9; index++) {
    int x = (index % 3u == 0) ? ref_a_x : (index % 3u == 1) ? ref_b_x : ref_c_x;

    emit_random_tag(x, 12, 300 - (int)index, 40, 8, 8, 1, 0x12, 0x13);
  }

  comment("repeated targets");
  for (index = 0; index < 6; index++)
    emit_random_tag(random_coordinate(), random_coordinate(), 1001, -2002,
                    16, 3, (int)(index & 1u), 0x12, 0x13);

  comment("same coordinates on changing surfaces");
  emit_random_tag(640, 480, 641, 481, 8, 8, 0, 0x03, 0x05);
  emit_random_tag(640, 480, 641, 481, 8, 8, 0, 0x04, 0x05);
  emit_random_tag(640, 480, 641, 481, 8, 8, 0, 0x03, 0x05);
  emit_random_tag(640, 480, 641, 481, 8, 8, 0, 0x03, 0x06);
  emit_random_tag(640, 480, 641, 481, 8, 8, 0, 0x03, 0x05);
}

static void random_cases(unsigned count)
{
  static const uint8_t surfaces[] = { 0x00, 0x01, 0x02, 0x10, 0x5A, 0x80,
                                      0xA5, 0xFD, 0xFE, 0xFF };
  unsigned index;
  uint8_t  ref_surface = 0x00;
  uint8_t  tgt_surface = 0x01;
  int      ref_x       = 0;
  int      ref_y       = 0;

  comment("random commands");
  for (index = 0; index < count; index++) {
    unsigned width;

    if (index % 10u == 0) {
      ref_surface = surfaces[random_below(sizeof surfaces)];
      tgt_surface = surfaces[random_below(sizeof surfaces)];
    }
    if (random_below(3u) != 0) {
      ref_x = random_coordinate();
      ref_y = random_coordinate();
    }

    width = random_below(2u) ? 16u : 8u;
    if (random_below(40u) == 0) {
      emit(ref_x, ref_y, random_coordinate(), random_coordinate(), width,
           1u + random_below(16u), (int)random_below(2u),
           random_word() & 0xFFFFu, 1u + random_below(0x3FFu),
           ref_surface, tgt_surface);
      continue;
    }
    emit_random_tag(ref_x, ref_y, random_coordinate(), random_coordinate(),
                    width, 1u + random_below(16u), (int)random_below(2u),
                    ref_surface, tgt_surface);
  }
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv)
{
  if (argc != 2) {
    fprintf(stderr, "usage: %s OUTPUT.hex\n", argv[0]);
    return 2;
  }

  output = fopen(argv[1], "w");
  if (output == NULL) {
    perror(argv[1]);
    return 2;
  }

  comment("Generated by model/gen_cases.c from the Baeza-BMS C model.");
  comment("Regenerate with: make -C model cases");
  comment("Record: {cmd_data[95:0], ref_surface[7:0], tgt_surface[7:0],");
  comment("         7'b0, res_error, res_sum[127:0]}");

  basic_cases();
  offset_cases();
  size_cases();
  row_wrap_cases();
  column_wrap_cases();
  negative_cases();
  extreme_cases();
  format_error_cases();
  residency_cases();
  random_cases(120);

  if (fclose(output) != 0) {
    perror(argv[1]);
    return 2;
  }
  fprintf(stderr, "gen_cases: %u records written to %s\n", record_count,
          argv[1]);
  return 0;
}
