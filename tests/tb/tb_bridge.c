// Line channel between the testbench and the Python host, over a socket
// that tools/run_tb.py hands to both processes
#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

// Verilator compiles this file as C++, and the DPI names must keep C linkage
#ifdef __cplusplus
extern "C" {
#endif

static int channel = -1;
static char *line;
static size_t line_size;
static char pending[65536];
static size_t pending_start, pending_end;

int tb_bridge_open(int fd) {
  channel = fd;
  return channel >= 0 ? 0 : -1;
}

// One line without its newline, or "eof" when the host has gone
const char *tb_bridge_read(void) {
  size_t used = 0;
  if (channel < 0)
    return "eof";
  for (;;) {
    while (pending_start < pending_end) {
      char c = pending[pending_start++];
      if (used + 1 >= line_size) {
        line_size = line_size ? 2 * line_size : 4096;
        line = (char *)realloc(line, line_size);
        if (!line)
          abort();
      }
      if (c == '\n') {
        line[used] = 0;
        return line;
      }
      line[used++] = c;
    }
    ssize_t got = recv(channel, pending, sizeof pending, 0);
    if (got < 0 && errno == EINTR)
      continue;
    if (got <= 0) {
      channel = -1;
      return "eof";
    }
    pending_start = 0;
    pending_end = (size_t)got;
  }
}

// MSG_NOSIGNAL keeps a host that has gone from killing the simulation
int tb_bridge_write(const char *text) {
  size_t length = strlen(text);
  size_t sent = 0;
  if (channel < 0)
    return -1;
  while (sent <= length) {
    const char *from = sent < length ? text + sent : "\n";
    size_t count = sent < length ? length - sent : 1;
    ssize_t done = send(channel, from, count, MSG_NOSIGNAL);
    if (done < 0 && errno == EINTR)
      continue;
    if (done <= 0) {
      channel = -1;
      return -1;
    }
    sent += (size_t)done;
  }
  return 0;
}

#ifdef __cplusplus
}
#endif
