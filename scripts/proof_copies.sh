# Checked copies of RTL sources for the proofs, sourced by the proof scripts

# The one line of a file that holds a text, or a stop
line_of() {
  local text=$1 file=$2
  if [[ $(grep -c -F -- "$text" "$file") -ne 1 ]]; then
    echo "FAIL proof copy: '$text' is not on exactly one line of $file" >&2
    exit 1
  fi
  grep -n -F -- "$text" "$file" | cut -d: -f1
}

# The whole line of a file that holds a text
whole_line() {
  local line
  line=$(line_of "$1" "$2")
  sed -n "${line}p" "$2"
}

# A copy of a source whose module takes another name, checked to differ in the module line alone
renamed() {
  local source=$1 file=$2 module=$3
  sed -e "s/^module \([a-z_0-9]*\) (/module ${module} (/" "$source" > "$file"
  if [[ $(diff "$source" "$file" | grep -c '^>') -ne 1 ]] || ! grep -q -E "^module ${module} \($" "$file"; then
    echo "FAIL proof copy: $file does not differ from $source in the module line alone"
    exit 1
  fi
}

# A copy of a source with one line replaced (action c) or one line added after it (action a), checked to
# differ from the source in exactly that line, and in the module line where the copy takes another name
variant() {
  local source=$1 file=$2 module=$3 at=$4 action=$5 text=$6
  local line
  line=$(line_of "$at" "$source")
  sed -e "${line}${action}\\
${text}" -e "s/^module \([a-z_0-9]*\) (/module ${module} (/" "$source" > "$file"
  local expected=1
  grep -q -E "^module ${module}( |\$)" "$source" || expected=2
  if [[ $(diff "$source" "$file" | grep -c '^>') -ne $expected ]] || ! grep -q -F -x -- "$text" "$file"; then
    echo "FAIL proof copy: $file does not differ from $source in the one line given"
    exit 1
  fi
}

# The design's sources in the order of rtl/files.f, with FILE=COPY pairs put in place of files
rtl_sources() {
  local list
  list=$(grep -v '^\s*$' rtl/files.f)
  local pair
  for pair in "$@"; do
    if ! grep -q -x -F -- "${pair%%=*}" <<< "$list"; then
      echo "FAIL proof copy: ${pair%%=*} is not in rtl/files.f" >&2
      exit 1
    fi
    list=$(sed "s|^${pair%%=*}\$|${pair#*=}|" <<< "$list")
  done
  tr '\n' ' ' <<< "$list"
}
